module line_valid (
  input  logic       clk,
  input  logic       rst,

  // updates, clear wins over set
  input  logic       wipe,
  input  logic       clear,
  input  logic [9:0] clear_line,
  input  logic       set,
  input  logic [9:0] set_line,

  // two read ports
  input  logic [9:0] read_line0,
  input  logic [9:0] read_line1,
  output logic       valid0,
  output logic       valid1
);

  logic [1023:0] valid;

  // line decoders
  logic [31:0] clear_high;
  logic [31:0] clear_low;
  logic [31:0] set_high;
  logic [31:0] set_low;

  for (genvar group = 0; group < 32; group++) begin : g_decode
    assign clear_high[group] = clear & (clear_line[9:5] == 5'(group));
    assign clear_low[group] = (clear_line[4:0] == 5'(group));
    assign set_high[group] = set & (set_line[9:5] == 5'(group));
    assign set_low[group] = (set_line[4:0] == 5'(group));
  end

  always_ff @(posedge clk) begin
    for (int line = 0; line < 1024; line++) begin
      if (rst | wipe | (clear_high[line / 32] & clear_low[line % 32])) begin
        valid[line] <= 1'b0;
      end else if (set_high[line / 32] & set_low[line % 32]) begin
        valid[line] <= 1'b1;
      end
    end
  end

  assign valid0 = valid[read_line0];
  assign valid1 = valid[read_line1];

endmodule
