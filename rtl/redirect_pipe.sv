module redirect_pipe (
  input  logic        clk,
  input  logic        rst,
  input  logic        input_rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [47:0] in_addr,
  output logic        out_valid,
  output logic [47:0] out_addr
);

  // west register, reset from the pin so that a redirect at the release edge passes
  logic        west_valid;
  logic [47:0] west_addr;
  logic        west_clk;

  always_ff @(posedge clk) begin
    if (input_rst) begin
      west_valid <= 1'b0;
    end else begin
      west_valid <= in_valid;
    end
  end

  clock_gate u_west_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (west_clk)
  );

  always_ff @(posedge west_clk) begin
    west_addr <= in_addr;
  end

  // middle station
  logic        middle_valid;
  logic [47:0] middle_addr;
  logic        middle_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      middle_valid <= 1'b0;
    end else begin
      middle_valid <= west_valid;
    end
  end

  clock_gate u_middle_gate (
    .clk       (clk),
    .enable    (west_valid),
    .scan_en   (scan_en),
    .gated_clk (middle_clk)
  );

  always_ff @(posedge middle_clk) begin
    middle_addr <= west_addr;
  end

  // east register
  logic east_clk;

  // the output valid register also clears at the edge that samples the reset pin low
  always_ff @(posedge clk) begin
    if (rst | input_rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= middle_valid;
    end
  end

  // the output address holds through a reset
  clock_gate u_east_gate (
    .clk       (clk),
    .enable    (middle_valid & ~rst),
    .scan_en   (scan_en),
    .gated_clk (east_clk)
  );

  always_ff @(posedge east_clk) begin
    out_addr <= middle_addr;
  end

endmodule
