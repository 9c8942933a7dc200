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

  // core reset, registered once in both modes: the port registers sample the
  // pin one edge ahead of the logic, so no port takes a transfer at an edge at
  // which the logic behind it is in reset. test_mode selects no logic here,
  // since rst_q is a scan flop and the chains are stitched in the layout.
  logic rst_q;
  logic core_rst;

  always_ff @(posedge clk) begin
    rst_q <= ~rst_n;
  end

  assign core_rst = rst_q;

  // chains are stitched in the layout
  assign scan_out = '0;

  // fill
  logic                         fill_in_ready;
  logic                         first_take;
  logic [9:0]                   first_line;
  logic                         line_take;
  logic [9:0]                   line_index;
  logic                         window_valid;
  logic                         window_first;
  logic                         window_last;
  logic [8*(SCAN_BYTES+14)-1:0] window_bytes;

  // every output comes from a register; rst_n reaches register inputs only
  assign fill_ready = fill_in_ready;

  fill_in #(
    .SCAN_BYTES (SCAN_BYTES)
  ) u_fill_in (
    .clk          (clk),
    .rst          (core_rst),
    .port_rst     (~rst_n),
    .scan_en      (scan_en),
    .fill_valid   (fill_valid),
    .port_ready   (fill_ready),
    .fill_last    (fill_last),
    .fill_line    (fill_line),
    .fill_data    (fill_data),
    .ready        (fill_in_ready),
    .first_take   (first_take),
    .first_line   (first_line),
    .line_take    (line_take),
    .line_index   (line_index),
    .window_valid (window_valid),
    .window_first (window_first),
    .window_last  (window_last),
    .window_bytes (window_bytes)
  );

  // length decode
  logic                     len_valid;
  logic [4*SCAN_BYTES-1:0]  len;
  logic                     branch_valid;
  logic [3*SCAN_BYTES-1:0]  branch_type;
  logic [16*SCAN_BYTES-1:0] branch_offset;

  len_decode #(
    .SCAN_BYTES (SCAN_BYTES)
  ) u_len_decode (
    .clk           (clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .in_valid      (window_valid),
    .in_bytes      (window_bytes),
    .len_valid     (len_valid),
    .len           (len),
    .branch_valid  (branch_valid),
    .branch_type   (branch_type),
    .branch_offset (branch_offset)
  );

  // start chain
  logic                  start_valid;
  logic                  start_first;
  logic                  start_last;
  logic [SCAN_BYTES-1:0] start;

  start_chain #(
    .SCAN_BYTES (SCAN_BYTES)
  ) u_start_chain (
    .clk          (clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .window_first (window_first),
    .window_last  (window_last),
    .len_valid    (len_valid),
    .len          (len),
    .start_valid  (start_valid),
    .start_first  (start_first),
    .start_last   (start_last),
    .start        (start)
  );

  // branch extract
  logic         marks_valid;
  logic [251:0] mark_body;
  logic [7:0]   slot_parity;

  branch_extract #(
    .SCAN_BYTES (SCAN_BYTES)
  ) u_branch_extract (
    .clk           (clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .branch_valid  (branch_valid),
    .len           (len),
    .branch_type   (branch_type),
    .branch_offset (branch_offset),
    .start_valid   (start_valid),
    .start_first   (start_first),
    .start_last    (start_last),
    .start         (start),
    .marks_valid   (marks_valid),
    .mark_body     (mark_body),
    .slot_parity   (slot_parity)
  );

  // mark words
  logic         core_parity_inject;
  logic         pack_valid;
  logic [9:0]   pack_line;
  logic [255:0] pack_word;

  mark_pack #(
    .SCAN_BYTES (SCAN_BYTES)
  ) u_mark_pack (
    .clk           (clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .parity_inject (core_parity_inject),
    .line_take     (line_take),
    .line_index    (line_index),
    .marks_valid   (marks_valid),
    .mark_body     (mark_body),
    .slot_parity   (slot_parity),
    .pack_valid    (pack_valid),
    .pack_line     (pack_line),
    .pack_word     (pack_word)
  );

  // mark banks
  logic        core_enable;
  logic        core_marks_off;
  logic        invalidate;
  logic        unit_fill_done;
  logic        banks_ready;
  logic        req_valid;
  logic [9:0]  req_line;
  logic [9:0]  req_next_line;
  logic [1:0]  req_chunk;
  logic        rd_valid;
  logic [63:0] rd_word0;
  logic [63:0] rd_word1;
  logic [1:0]  rd_chunk_ok;
  logic        debug_request;
  logic [9:0]  debug_line;
  logic [1:0]  debug_chunk;
  logic        debug_done;
  logic [63:0] debug_word;
  logic        parity_fail;

  assign fill_done = unit_fill_done;

  mark_banks #(
    .SCAN_BYTES (SCAN_BYTES)
  ) u_mark_banks (
    .clk            (clk),
    .rst            (core_rst),
    .port_rst       (~rst_n),
    .scan_en        (scan_en),
    .core_enable    (core_enable),
    .core_marks_off (core_marks_off),
    .invalidate     (invalidate),
    .first_take     (first_take),
    .first_line     (first_line),
    .line_take      (line_take),
    .line_index     (line_index),
    .pack_valid     (pack_valid),
    .pack_line      (pack_line),
    .pack_word      (pack_word),
    .fill_done      (unit_fill_done),
    .fill_done_line (fill_done_line),
    .fetch_ready    (banks_ready),
    .req_valid      (req_valid),
    .req_line       (req_line),
    .req_next_line  (req_next_line),
    .req_chunk      (req_chunk),
    .rd_valid       (rd_valid),
    .rd_word0       (rd_word0),
    .rd_word1       (rd_word1),
    .rd_chunk_ok    (rd_chunk_ok),
    .debug_request  (debug_request),
    .debug_line     (debug_line),
    .debug_chunk    (debug_chunk),
    .debug_done     (debug_done),
    .debug_word     (debug_word),
    .parity_fail    (parity_fail)
  );

  // fetch align
  logic unit_mark_valid;

  assign fetch_ready = banks_ready;
  assign mark_valid = unit_mark_valid;

  fetch_align u_fetch_align (
    .clk              (clk),
    .rst              (core_rst),
    .port_rst         (~rst_n),
    .scan_en          (scan_en),
    .fetch_valid      (fetch_valid),
    .port_ready       (fetch_ready),
    .fetch_line       (fetch_line),
    .fetch_next_line  (fetch_next_line),
    .fetch_addr       (fetch_addr),
    .req_valid        (req_valid),
    .req_line         (req_line),
    .req_next_line    (req_next_line),
    .req_chunk        (req_chunk),
    .rd_valid         (rd_valid),
    .rd_word0         (rd_word0),
    .rd_word1         (rd_word1),
    .rd_chunk_ok      (rd_chunk_ok),
    .mark_valid       (unit_mark_valid),
    .mark_chunk_valid (mark_chunk_valid),
    .mark_start       (mark_start),
    .mark_overflow    (mark_overflow),
    .mark_br_type     (mark_br_type),
    .mark_br_end      (mark_br_end),
    .mark_br_target   (mark_br_target)
  );

  // redirect feedthrough
  logic unit_redir_valid;

  assign redir_out_valid = unit_redir_valid;

  redirect_pipe u_redirect_pipe (
    .clk       (clk),
    .rst       (core_rst),
    .input_rst (~rst_n),
    .scan_en   (scan_en),
    .in_valid  (redir_in_valid),
    .in_addr   (redir_in_addr),
    .out_valid (unit_redir_valid),
    .out_addr  (redir_out_addr)
  );

  // control, fabric side and core side
  logic        fabric_enable;
  logic        fabric_parity_inject;
  logic        fabric_marks_off;
  logic        fabric_request;
  logic [1:0]  fabric_kind;
  logic [9:0]  fabric_line;
  logic [1:0]  fabric_chunk;
  logic        fabric_tag;
  logic        core_acknowledge;
  logic        core_tag;
  logic [63:0] core_word;
  logic        core_parity_error;

  ahb_regs u_ahb_regs (
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .scan_en              (scan_en),
    .hsel                 (hsel),
    .haddr                (haddr),
    .htrans               (htrans),
    .hwrite               (hwrite),
    .hsize                (hsize),
    .hready               (hready),
    .hwdata               (hwdata),
    .hrdata               (hrdata),
    .hreadyout            (hreadyout),
    .hresp                (hresp),
    .fabric_enable        (fabric_enable),
    .fabric_parity_inject (fabric_parity_inject),
    .fabric_marks_off     (fabric_marks_off),
    .fabric_request       (fabric_request),
    .fabric_kind          (fabric_kind),
    .fabric_line          (fabric_line),
    .fabric_chunk         (fabric_chunk),
    .fabric_tag           (fabric_tag),
    .core_reset           (rst_q),
    .core_acknowledge     (core_acknowledge),
    .core_tag             (core_tag),
    .core_word            (core_word),
    .core_parity_error    (core_parity_error)
  );

  ctrl_core u_ctrl_core (
    .clk                  (clk),
    .rst                  (core_rst),
    .scan_en              (scan_en),
    .fabric_enable        (fabric_enable),
    .fabric_parity_inject (fabric_parity_inject),
    .fabric_marks_off     (fabric_marks_off),
    .fabric_request       (fabric_request),
    .fabric_kind          (fabric_kind),
    .fabric_line          (fabric_line),
    .fabric_chunk         (fabric_chunk),
    .fabric_tag           (fabric_tag),
    .core_acknowledge     (core_acknowledge),
    .core_tag             (core_tag),
    .core_word            (core_word),
    .parity_error         (core_parity_error),
    .core_enable          (core_enable),
    .core_parity_inject   (core_parity_inject),
    .core_marks_off       (core_marks_off),
    .invalidate           (invalidate),
    .debug_request        (debug_request),
    .debug_line           (debug_line),
    .debug_chunk          (debug_chunk),
    .debug_done           (debug_done),
    .debug_word           (debug_word),
    .parity_fail          (parity_fail)
  );

endmodule
