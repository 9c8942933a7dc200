module mark_sram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        access,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic macro_clk;
  logic chip_enable;

  // the macro view charges clock energy on every edge, enabled or not
  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (access),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  assign chip_enable = access & ~scan_en;

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (chip_enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
