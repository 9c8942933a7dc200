`timescale 1ns/1ps

module reset_x_tb;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n;
  logic         hresetn;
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

  int reset_cycles;
  int errors = 0;
  int checked = 0;

  always #0.5 clk = ~clk;
  always #1.25 hclk = ~hclk;

  pdec dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (8'h00),
    .scan_out         (scan_out),
    .fill_valid       (1'b0),
    .fill_ready       (fill_ready),
    .fill_last        (1'b0),
    .fill_line        (10'h000),
    .fill_data        (256'h0),
    .fill_done        (fill_done),
    .fill_done_line   (fill_done_line),
    .fetch_valid      (1'b0),
    .fetch_ready      (fetch_ready),
    .fetch_line       (10'h000),
    .fetch_next_line  (10'h000),
    .fetch_addr       (48'h0),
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
    .hresetn          (hresetn),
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

  // control outputs only: data outputs are not reset by design
  task automatic check_known(input string phase);
    logic [15:0] control;
    control = {scan_out, fill_ready, fill_done, fetch_ready, mark_valid, redir_out_valid, hreadyout, hresp, 1'b0};
    checked++;
    if ($isunknown(control)) begin
      errors++;
      $display("RESET_X FAIL %s at %0t: scan_out=%b fill_ready=%b fill_done=%b fetch_ready=%b mark_valid=%b redir_out_valid=%b hreadyout=%b hresp=%b",
        phase, $time, scan_out, fill_ready, fill_done, fetch_ready, mark_valid, redir_out_valid, hreadyout, hresp);
    end
  endtask

  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 8;

    // both resets held from power-up, then released on their own clocks
    rst_n = 1'b0;
    hresetn = 1'b0;
    if (reset_cycles > 0) begin
      repeat (reset_cycles) @(posedge hclk);
      @(negedge clk);
      rst_n = 1'b1;
      @(negedge hclk);
      hresetn = 1'b1;
    end else begin
      // no reset at all: the bad input on which this check must fail
      rst_n = 1'b1;
      hresetn = 1'b1;
    end

    // every control output known in every cycle for 64 core cycles
    repeat (64) begin
      @(negedge clk);
      check_known("after reset");
    end

    if (errors == 0 && checked == 64) $display("RESET_X PASS, %0d samples after %0d fabric cycles of reset", checked, reset_cycles);
    else $error("RESET_X FAIL, %0d of %0d samples unknown", errors, checked);
    $finish;
  end

endmodule
