module pdec #(
  parameter int SCAN_BYTES = 32
) (
  // core clock and reset
  input  logic         clk,
  input  logic         rst_n,

  // test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // fill from the L2 interface
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic         fill_last,
  input  logic [9:0]   fill_line,
  input  logic [255:0] fill_data,

  // fill done to the fetch unit
  output logic         fill_done,
  output logic [9:0]   fill_done_line,

  // fetch request from the tag stage
  input  logic         fetch_valid,
  output logic         fetch_ready,
  input  logic [9:0]   fetch_line,
  input  logic [9:0]   fetch_next_line,
  input  logic [47:0]  fetch_addr,

  // marks to the decoder
  output logic         mark_valid,
  output logic [1:0]   mark_chunk_valid,
  output logic [31:0]  mark_start,
  output logic [1:0]   mark_overflow,
  output logic [11:0]  mark_br_type,
  output logic [19:0]  mark_br_end,
  output logic [191:0] mark_br_target,

  // redirect feedthrough
  input  logic         redir_in_valid,
  input  logic [47:0]  redir_in_addr,
  output logic         redir_out_valid,
  output logic [47:0]  redir_out_addr,

  // control on the fabric clock
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic         hready,
  input  logic [31:0]  hwdata,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp
);

endmodule
