module mark_pack #(
  parameter int SCAN_BYTES = 32
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         parity_inject,

  // line index from fill_in
  input  logic         line_take,
  input  logic [9:0]   line_index,

  // chunk fields from branch_extract
  input  logic         marks_valid,
  input  logic [251:0] mark_body,
  input  logic [7:0]   slot_parity,

  // four-bank write request to mark_banks
  output logic         pack_valid,
  output logic [9:0]   pack_line,
  output logic [255:0] pack_word
);

  // a stage holds its index until the next line reaches it, so the chain is as long as
  // the pack edge less the closest line spacing
  localparam int PACK_EDGE = (SCAN_BYTES == 16) ? 8 : 6;
  localparam int DELAY = PACK_EDGE - 64 / SCAN_BYTES;

  logic [DELAY-1:0] line_valid;
  logic [9:0]       line_delay [DELAY+1];

  assign line_valid[0] = line_take;
  assign line_delay[0] = line_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      line_valid[DELAY-1:1] <= '0;
    end else begin
      line_valid[DELAY-1:1] <= line_valid[DELAY-2:0];
    end
  end

  for (genvar stage = 1; stage <= DELAY; stage++) begin : g_line
    logic       stage_clk;
    logic [9:0] stage_line;

    clock_gate u_line_gate (
      .clk       (clk),
      .enable    (line_valid[stage-1]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_line <= line_delay[stage-1];
    end

    assign line_delay[stage] = stage_line;
  end

  // even parity, from the start bits and the parity of each selected mark
  logic [255:0] word;

  for (genvar chunk = 0; chunk < 4; chunk++) begin : g_word
    logic [62:0] body;
    logic        parity;

    assign body = mark_body[63*chunk +: 63];
    assign parity = ^{body[15:0], body[62], slot_parity[2*chunk +: 2], parity_inject};
    assign word[64*chunk +: 64] = {parity, body};
  end

  // write request registers
  logic pack_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      pack_valid <= 1'b0;
    end else begin
      pack_valid <= marks_valid;
    end
  end

  clock_gate u_pack_gate (
    .clk       (clk),
    .enable    (marks_valid),
    .scan_en   (scan_en),
    .gated_clk (pack_clk)
  );

  always_ff @(posedge pack_clk) begin
    pack_line <= line_delay[DELAY];
    pack_word <= word;
  end

endmodule
