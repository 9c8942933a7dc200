`timescale 1ns/1ps

module reset_ports_tb;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         test_mode;
  logic         fill_valid = 1'b0;
  logic         fill_last = 1'b0;
  logic         fetch_valid = 1'b0;
  logic [7:0]   scan_out;
  logic         fill_ready;
  logic         fill_done;
  logic [9:0]   fill_done_line;
  logic         fetch_ready;
  logic         mark_valid;
  logic [1:0]   mark_chunk_valid;
  logic [31:0]  mark_start;
  logic [1:0]   mark_overflow;
  logic [11:0]  mark_br_type;
  logic [19:0]  mark_br_end;
  logic [191:0] mark_br_target;
  logic         redir_out_valid;
  logic [47:0]  redir_out_addr;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;

  int taken = 0;
  int taken_in_reset = 0;
  int reset_edges = 0;

  always #0.5 clk = ~clk;
  always #1.25 hclk = ~hclk;

  pdec dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .scan_en          (1'b0),
    .scan_in          (8'h00),
    .scan_out         (scan_out),
    .fill_valid       (fill_valid),
    .fill_ready       (fill_ready),
    .fill_last        (fill_last),
    .fill_line        (10'h015),
    .fill_data        ({8{32'h90909090}}),
    .fill_done        (fill_done),
    .fill_done_line   (fill_done_line),
    .fetch_valid      (fetch_valid),
    .fetch_ready      (fetch_ready),
    .fetch_line       (10'h015),
    .fetch_next_line  (10'h016),
    .fetch_addr       (48'h0000_0000_0540),
    .mark_valid       (mark_valid),
    .mark_chunk_valid (mark_chunk_valid),
    .mark_start       (mark_start),
    .mark_overflow    (mark_overflow),
    .mark_br_type     (mark_br_type),
    .mark_br_end      (mark_br_end),
    .mark_br_target   (mark_br_target),
    .redir_in_valid   (1'b0),
    .redir_in_addr    (48'h0),
    .redir_out_valid  (redir_out_valid),
    .redir_out_addr   (redir_out_addr),
    .hclk             (hclk),
    .hresetn          (1'b1),
    .hsel             (1'b0),
    .haddr            (12'h000),
    .htrans           (2'b00),
    .hwrite           (1'b0),
    .hsize            (3'b010),
    .hready           (1'b1),
    .hwdata           (32'h0),
    .hrdata           (hrdata),
    .hreadyout        (hreadyout),
    .hresp            (hresp)
  );

  // a transfer taken at an edge at which the core logic is in reset; the
  // logic's reset is read inside the block, which the ports cannot show
  always @(posedge clk) begin
    if (dut.core_rst === 1'b1) reset_edges++;
    if ((fill_valid && fill_ready === 1'b1) || (fetch_valid && fetch_ready === 1'b1)) begin
      taken++;
      if (dut.core_rst !== 1'b0) begin
        taken_in_reset++;
        $display("RESET_PORTS FAIL at %0t: a transfer taken at an edge at which the core logic is in reset (test_mode %b)",
          $time, test_mode);
      end
    end
  end

  // a fill beat and a fetch request offered in every cycle, through resets of one to six cycles
  initial begin
    if (!$value$plusargs("test_mode=%d", test_mode)) test_mode = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    fill_valid = 1'b1;
    fetch_valid = 1'b1;
    for (int length = 1; length <= 6; length++) begin
      repeat (5 + length) begin
        @(negedge clk);
        fill_last = ~fill_last;
      end
      rst_n = 1'b0;
      repeat (length) @(negedge clk);
      rst_n = 1'b1;
    end
    repeat (8) @(negedge clk);

    if (taken_in_reset == 0 && taken > 0 && reset_edges > 0)
      $display("RESET_PORTS PASS, %0d transfers taken, none at the %0d edges of core reset (test_mode %b)", taken, reset_edges, test_mode);
    else $error("RESET_PORTS FAIL, %0d of %0d transfers taken in reset (test_mode %b)", taken_in_reset, taken, test_mode);
    $finish;
  end

endmodule
