module mark_banks #(
  parameter int SCAN_BYTES = 32
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,
  input  logic         scan_en,

  // control
  input  logic         core_enable,
  input  logic         core_marks_off,
  input  logic         invalidate,

  // line events from fill_in
  input  logic         first_take,
  input  logic [9:0]   first_line,
  input  logic         line_take,
  input  logic [9:0]   line_index,

  // mark words from mark_pack
  input  logic         pack_valid,
  input  logic [9:0]   pack_line,
  input  logic [255:0] pack_word,

  // fill done to the fetch unit
  output logic         fill_done,
  output logic [9:0]   fill_done_line,

  // fetch request from fetch_align
  output logic         fetch_ready,
  input  logic         req_valid,
  input  logic [9:0]   req_line,
  input  logic [9:0]   req_next_line,
  input  logic [1:0]   req_chunk,

  // read return to fetch_align
  output logic         rd_valid,
  output logic [63:0]  rd_word0,
  output logic [63:0]  rd_word1,
  output logic [1:0]   rd_chunk_ok,

  // debug read and parity
  input  logic         debug_request,
  input  logic [9:0]   debug_line,
  input  logic [1:0]   debug_chunk,
  output logic         debug_done,
  output logic [63:0]  debug_word,
  output logic         parity_fail
);

  // at 16-byte windows every fill event from the pack on is two edges later
  localparam int FILL_EXTRA = (SCAN_BYTES == 16) ? 2 : 0;
  localparam int STAGES = 8 + FILL_EXTRA;
  localparam int DEBUG_STAGE = 4 + FILL_EXTRA;
  localparam int READY_STAGE = 5 + FILL_EXTRA;
  localparam int DONE_STAGE = 6 + FILL_EXTRA;

  // fill drop conditions at this edge
  logic drop;
  logic drop_last;

  assign drop = ~core_enable | invalidate;

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_last <= 1'b0;
    end else begin
      drop_last <= drop;
    end
  end

  // pending first beat
  logic pending_kept;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_kept <= 1'b0;
    end else if (first_take) begin
      pending_kept <= ~drop_last & ~drop;
    end else begin
      pending_kept <= pending_kept & ~drop;
    end
  end

  // lines in flight, stage k loaded k edges after the line_take edge
  logic [STAGES:1] stage_valid;
  logic [STAGES:1] stage_kept;
  logic [STAGES:1][9:0] stage_line;
  logic [STAGES-1:1] stage_hit;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
      stage_kept <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:1], line_take};
      stage_kept <= {stage_kept[STAGES-1:1] & ~stage_hit[STAGES-1:1], pending_kept} & {STAGES{~drop}};
    end
  end

  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage
    logic       stage_clk;
    logic       load;
    logic [9:0] line_in;
    logic [9:0] line_q;

    if (stage == 1) begin : g_first
      assign load = line_take;
      assign line_in = line_index;
    end else begin : g_later
      assign load = stage_valid[stage-1];
      assign line_in = stage_line[stage-1];
    end

    clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      line_q <= line_in;
    end

    assign stage_line[stage] = line_q;

  end

  // a newer first beat of the same index cancels the line
  for (genvar stage = 1; stage < STAGES; stage++) begin : g_cancel
    assign stage_hit[stage] = first_take & (first_line == stage_line[stage]);
  end

  // valid bit set at the write edge, a clear at the same edge wins
  logic write_keep;

  assign write_keep = stage_valid[STAGES] & stage_kept[STAGES] & ~drop;

  // fill done one edge after the write station
  logic done_clk;

  clock_gate u_done_gate (
    .clk       (clk),
    .enable    (stage_valid[DONE_STAGE] & ~rst),
    .scan_en   (scan_en),
    .gated_clk (done_clk)
  );

  // the port registers also clear at the edge that samples the reset pin low
  always_ff @(posedge clk) begin
    if (rst | port_rst) begin
      fill_done <= 1'b0;
    end else begin
      fill_done <= stage_valid[DONE_STAGE];
    end
  end

  always_ff @(posedge done_clk) begin
    fill_done_line <= stage_line[DONE_STAGE];
  end

  // debug slot, at least four edges ahead and clear of fill writes; the
  // request fields hold from the request pulse until debug_done
  logic       debug_waiting;
  logic       debug_reserve;
  logic [3:1] debug_slot;

  assign debug_reserve = (debug_request | debug_waiting) & ~stage_valid[DEBUG_STAGE];

  always_ff @(posedge clk) begin
    if (rst) begin
      debug_waiting <= 1'b0;
      debug_slot <= '0;
    end else begin
      debug_waiting <= (debug_request | debug_waiting) & stage_valid[DEBUG_STAGE];
      debug_slot <= {debug_reserve, debug_slot[3:2]};
    end
  end

  // fetch ready falls for the request that would meet a taken SRAM edge, and
  // from the edge that samples the reset pin low to the one that samples it high
  always_ff @(posedge clk) begin
    if (port_rst) begin
      fetch_ready <= 1'b0;
    end else if (rst) begin
      fetch_ready <= 1'b1;
    end else begin
      fetch_ready <= ~stage_valid[READY_STAGE] & ~debug_slot[3];
    end
  end

  // write station at the west end of the array
  logic         station_valid;
  logic [9:0]   station_line;
  logic [255:0] station_word;
  logic         station_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      station_valid <= 1'b0;
    end else begin
      station_valid <= pack_valid;
    end
  end

  clock_gate u_station_gate (
    .clk       (clk),
    .enable    (pack_valid),
    .scan_en   (scan_en),
    .gated_clk (station_clk)
  );

  always_ff @(posedge station_clk) begin
    station_line <= pack_line;
    station_word <= pack_word;
  end

  // slot owner at the next SRAM edge: fill write, then debug read, then fetch
  logic write_go;
  logic debug_go;
  logic fetch_go;

  assign write_go = station_valid;
  assign debug_go = debug_slot[1] & ~write_go;
  assign fetch_go = req_valid & ~write_go & ~debug_go;

  // read stages that follow an access
  logic       access_clk;
  logic       first_valid;
  logic       first_fetch;
  logic       first_debug;
  logic [1:0] first_chunk;
  logic [9:0] first_line0;
  logic [9:0] first_line1;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_fetch <= 1'b0;
      first_debug <= 1'b0;
    end else begin
      first_fetch <= fetch_go;
      first_debug <= debug_go;
    end
  end

  clock_gate u_access_gate (
    .clk       (clk),
    .enable    (fetch_go | debug_go),
    .scan_en   (scan_en),
    .gated_clk (access_clk)
  );

  always_ff @(posedge access_clk) begin
    first_chunk <= debug_go ? debug_chunk : req_chunk;
    first_line0 <= req_line;
    first_line1 <= (req_chunk == 2'd3) ? req_next_line : req_line;
  end

  assign first_valid = first_fetch | first_debug;

  // line valid bits, sampled at the SRAM edge before its own updates
  logic valid0;
  logic valid1;

  line_valid u_line_valid (
    .clk        (clk),
    .rst        (rst),
    .wipe       (invalidate),
    .clear      (first_take),
    .clear_line (first_line),
    .set        (write_keep),
    .set_line   (stage_line[STAGES]),
    .read_line0 (first_line0),
    .read_line1 (first_line1),
    .valid0     (valid0),
    .valid1     (valid1)
  );

  logic       second_fetch;
  logic       second_debug;
  logic [1:0] second_chunk;
  logic       second_valid0;
  logic       second_valid1;
  logic       second_enable;
  logic       second_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      second_fetch <= 1'b0;
      second_debug <= 1'b0;
    end else begin
      second_fetch <= first_fetch;
      second_debug <= first_debug;
    end
  end

  clock_gate u_second_gate (
    .clk       (clk),
    .enable    (first_valid),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_chunk <= first_chunk;
    second_valid0 <= valid0;
    second_valid1 <= valid1;
    second_enable <= core_enable & ~core_marks_off;
  end

  logic       third_fetch;
  logic       third_debug;
  logic [1:0] third_chunk;
  logic       third_valid0;
  logic       third_valid1;
  logic       third_enable;
  logic       third_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      third_fetch <= 1'b0;
      third_debug <= 1'b0;
    end else begin
      third_fetch <= second_fetch;
      third_debug <= second_debug;
    end
  end

  clock_gate u_third_gate (
    .clk       (clk),
    .enable    (second_fetch | second_debug),
    .scan_en   (scan_en),
    .gated_clk (third_clk)
  );

  always_ff @(posedge third_clk) begin
    third_chunk <= second_chunk;
    third_valid0 <= second_valid0;
    third_valid1 <= second_valid1;
    third_enable <= second_enable;
  end

  // banks, bank b holds chunk b, macro m holds lines m*256 to m*256+255
  logic [63:0] bank_word [4];
  logic [3:0]  bank_odd;

  for (genvar b = 0; b < 4; b++) begin : bank
    // bank address and write registers in the pin channel
    logic       fetch_hit;
    logic [9:0] fetch_line;
    logic       access;
    logic [9:0] access_line;
    logic [3:0] macro_access;
    logic       bank_write;
    logic [7:0] bank_address;
    logic [63:0] bank_data;
    logic       address_clk;
    logic       data_clk;

    assign fetch_hit = (req_chunk == 2'(b)) | (req_chunk == 2'(b - 1));

    if (b == 0) begin : g_next_line
      assign fetch_line = (req_chunk == 2'd3) ? req_next_line : req_line;
    end else begin : g_same_line
      assign fetch_line = req_line;
    end

    assign access = write_go | (debug_go & (debug_chunk == 2'(b))) | (fetch_go & fetch_hit);

    always_comb begin
      if (write_go) begin
        access_line = station_line;
      end else if (debug_go) begin
        access_line = debug_line;
      end else begin
        access_line = fetch_line;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        macro_access <= '0;
      end else begin
        for (int m = 0; m < 4; m++) begin
          macro_access[m] <= access & (access_line[9:8] == 2'(m));
        end
      end
    end

    clock_gate u_address_gate (
      .clk       (clk),
      .enable    (access),
      .scan_en   (scan_en),
      .gated_clk (address_clk)
    );

    always_ff @(posedge address_clk) begin
      bank_write <= write_go;
      bank_address <= access_line[7:0];
    end

    clock_gate u_data_gate (
      .clk       (clk),
      .enable    (write_go),
      .scan_en   (scan_en),
      .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin
      bank_data <= station_word[64*b +: 64];
    end

    // macros with their read registers
    logic [3:0]  read_taken;
    logic [3:0]  read_select;
    logic [3:0][63:0] read_word;

    always_ff @(posedge clk) begin
      if (rst) begin
        read_taken <= '0;
      end else begin
        read_taken <= macro_access & {4{~bank_write}};
      end
    end

    always_ff @(posedge clk) begin
      read_select <= read_taken;
    end

    for (genvar m = 0; m < 4; m++) begin : macro
      logic [63:0] read_data;
      logic [63:0] word_q;
      logic        read_clk;

      mark_sram u_sram (
        .clk        (clk),
        .scan_en    (scan_en),
        .access     (macro_access[m]),
        .write      (bank_write),
        .address    (bank_address),
        .write_data (bank_data),
        .read_data  (read_data)
      );

      clock_gate u_read_gate (
        .clk       (clk),
        .enable    (read_taken[m]),
        .scan_en   (scan_en),
        .gated_clk (read_clk)
      );

      always_ff @(posedge read_clk) begin
        word_q <= read_data;
      end

      assign read_word[m] = word_q;
    end

    // macro mux; parity is taken here, ahead of the wire to the window order
    always_comb begin
      bank_word[b] = '0;
      for (int m = 0; m < 4; m++) begin
        bank_word[b] |= {64{read_select[m]}} & read_word[m];
      end
    end

    assign bank_odd[b] = ^bank_word[b];
  end

  // window order
  logic [63:0] word0;
  logic [63:0] word1;
  logic        odd0;
  logic        odd1;

  assign word0 = bank_word[third_chunk];
  assign word1 = bank_word[third_chunk + 2'd1];
  assign odd0 = bank_odd[third_chunk];
  assign odd1 = bank_odd[third_chunk + 2'd1];

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid <= 1'b0;
      debug_done <= 1'b0;
      parity_fail <= 1'b0;
    end else begin
      rd_valid <= third_fetch;
      debug_done <= third_debug;
      parity_fail <= third_fetch & ((third_valid0 & odd0) | (third_valid1 & odd1));
    end
  end

  logic return_clk;

  clock_gate u_return_gate (
    .clk       (clk),
    .enable    (third_fetch | third_debug),
    .scan_en   (scan_en),
    .gated_clk (return_clk)
  );

  always_ff @(posedge return_clk) begin
    rd_word0 <= word0;
    rd_word1 <= word1;
    rd_chunk_ok[0] <= third_valid0 & third_enable & ~odd0;
    rd_chunk_ok[1] <= third_valid1 & third_enable & ~odd1;
  end

  // a debug read returns the raw word of its bank on the first-chunk lane
  assign debug_word = rd_word0;

endmodule
