module fill_in #(
  parameter int SCAN_BYTES = 32
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         port_rst,
  input  logic                         scan_en,

  // fill port, port_ready is the ready seen outside
  input  logic                         fill_valid,
  input  logic                         port_ready,
  input  logic                         fill_last,
  input  logic [9:0]                   fill_line,
  input  logic [255:0]                 fill_data,
  output logic                         ready,

  // line events to mark_banks and mark_pack
  output logic                         first_take,
  output logic [9:0]                   first_line,
  output logic                         line_take,
  output logic [9:0]                   line_index,

  // window feed to len_decode
  output logic                         window_valid,
  output logic                         window_first,
  output logic                         window_last,
  output logic [8*(SCAN_BYTES+14)-1:0] window_bytes
);

  localparam int WINDOWS = 64 / SCAN_BYTES;
  localparam int FEED_BYTES = SCAN_BYTES + 14;

  // beat decode
  logic accept;
  logic first_beat;
  logic second_beat;
  logic pending;
  logic write_entry;

  assign accept = fill_valid & port_ready;
  assign first_beat = accept & ~fill_last;
  assign second_beat = accept & fill_last & pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      write_entry <= 1'b0;
      first_take <= 1'b0;
      line_take <= 1'b0;
    end else begin
      first_take <= first_beat;
      line_take <= second_beat;
      if (first_beat) begin
        pending <= 1'b1;
      end else if (second_beat) begin
        pending <= 1'b0;
        write_entry <= ~write_entry;
      end
    end
  end

  // line index of the pending first beat
  logic first_clk;
  logic index_clk;

  clock_gate u_first_gate (
    .clk       (clk),
    .enable    (first_beat),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  clock_gate u_index_gate (
    .clk       (clk),
    .enable    (second_beat),
    .scan_en   (scan_en),
    .gated_clk (index_clk)
  );

  always_ff @(posedge first_clk) begin
    first_line <= fill_line;
  end

  always_ff @(posedge index_clk) begin
    line_index <= first_line;
  end

  // ping-pong line buffer, one gate per entry half
  logic [511:0] entry_line [2];

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic         low_clk;
    logic         high_clk;
    logic [255:0] low_half;
    logic [255:0] high_half;

    clock_gate u_low_gate (
      .clk       (clk),
      .enable    (first_beat & (write_entry == 1'(entry))),
      .scan_en   (scan_en),
      .gated_clk (low_clk)
    );

    clock_gate u_high_gate (
      .clk       (clk),
      .enable    (second_beat & (write_entry == 1'(entry))),
      .scan_en   (scan_en),
      .gated_clk (high_clk)
    );

    always_ff @(posedge low_clk) begin
      low_half <= fill_data;
    end

    always_ff @(posedge high_clk) begin
      high_half <= fill_data;
    end

    assign entry_line[entry] = {high_half, low_half};
  end

  // scan sequencer, one-hot by entry and window
  logic [2*WINDOWS-1:0] feed_select;
  logic [2*WINDOWS-1:0] select_next;
  logic [WINDOWS-1:0]   window_at;

  for (genvar window = 0; window < WINDOWS; window++) begin : g_window_at
    assign window_at[window] = feed_select[window] | feed_select[WINDOWS+window];
  end

  assign window_valid = |feed_select;
  assign window_first = window_at[0];
  assign window_last = window_at[WINDOWS-1];

  always_comb begin
    if (second_beat) begin
      select_next = '0;
      select_next[WINDOWS*int'(write_entry)] = 1'b1;
    end else begin
      select_next = {feed_select[2*WINDOWS-2:0], 1'b0};
      select_next[WINDOWS] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      feed_select <= '0;
    end else begin
      feed_select <= select_next;
    end
  end

  // window bytes, zero past the line end
  for (genvar position = 0; position < FEED_BYTES; position++) begin : g_feed
    logic [7:0] chosen;

    always_comb begin
      chosen = 8'd0;
      for (int entry = 0; entry < 2; entry++) begin
        for (int window = 0; window < WINDOWS; window++) begin
          if (window * SCAN_BYTES + position < 64) begin
            chosen |= {8{feed_select[WINDOWS*entry+window]}} & entry_line[entry][8*(window*SCAN_BYTES+position) +: 8];
          end
        end
      end
    end

    assign window_bytes[8*position +: 8] = chosen;
  end

  // the port's ready is a register: it falls at the edge that samples the
  // reset pin low and rises at the edge that samples it high, so no path
  // runs from the pin to the port. With two windows a line it is high
  // outside reset.
  if (WINDOWS == 2) begin : g_always_ready
    logic ready_q;

    always_ff @(posedge clk) begin
      ready_q <= ~port_rst;
    end

    assign ready = ready_q;
  end else begin : g_paced_ready
    // ready also falls while a line waits behind a scan that has windows left
    logic ready_q;
    logic pending_next;
    logic busy_next;
    logic scan_more;

    assign scan_more = window_valid & ~window_last;
    assign pending_next = first_beat | (pending & ~second_beat);
    assign busy_next = second_beat | (scan_more & ~window_at[WINDOWS-2]);

    always_ff @(posedge clk) begin
      if (port_rst) begin
        ready_q <= 1'b0;
      end else if (rst) begin
        ready_q <= 1'b1;
      end else begin
        ready_q <= ~(pending_next & busy_next);
      end
    end

    assign ready = ready_q;
  end

endmodule
