module mark_banks_tb;

  parameter int SCAN_BYTES = 32;
  parameter int CYCLES = 40000;
  parameter int SEED = 1;

  localparam int FILL_EXTRA = (SCAN_BYTES == 16) ? 2 : 0;
  localparam int LINE_GAP = (SCAN_BYTES == 16) ? 4 : 2;
  // cycles after the line_take cycle's edge: pack high, fill_done high, write edge
  localparam int PACK_CYCLE = 7 + FILL_EXTRA;
  localparam int DONE_CYCLE = 8 + FILL_EXTRA;
  localparam int WRITE_EDGE = 9 + FILL_EXTRA;

  logic         clk;
  logic         rst;
  logic         port_rst;
  logic         core_enable;
  logic         core_marks_off;
  logic         invalidate;
  logic         first_take;
  logic [9:0]   first_line;
  logic         line_take;
  logic [9:0]   line_index;
  logic         pack_valid;
  logic [9:0]   pack_line;
  logic [255:0] pack_word;
  logic         fill_done;
  logic [9:0]   fill_done_line;
  logic         fetch_ready;
  logic         req_valid;
  logic [9:0]   req_line;
  logic [9:0]   req_next_line;
  logic [1:0]   req_chunk;
  logic         rd_valid;
  logic [63:0]  rd_word0;
  logic [63:0]  rd_word1;
  logic [1:0]   rd_chunk_ok;
  logic         debug_request;
  logic [9:0]   debug_line;
  logic [1:0]   debug_chunk;
  logic         debug_done;
  logic [63:0]  debug_word;
  logic         parity_fail;

  mark_banks #(
    .SCAN_BYTES (SCAN_BYTES)
  ) dut (
    .clk            (clk),
    .rst            (rst),
    .port_rst       (port_rst),
    .scan_en        (1'b0),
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
    .fill_done      (fill_done),
    .fill_done_line (fill_done_line),
    .fetch_ready    (fetch_ready),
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

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // reference state: valid bits and stored words as of the last processed edge
  bit          model_valid [1024];
  logic [63:0] model_word [1024][4];
  bit          model_known [1024][4];

  // lines in flight
  typedef struct {
    int           line;
    int           take_edge;
    bit           kept;
    logic [255:0] word;
  } fill_t;

  fill_t       flight [$];
  bit          pending;
  bit          pending_kept;
  int          pending_line;

  // expected results by cycle
  typedef struct {
    bit          valid;
    logic [63:0] word0;
    logic [63:0] word1;
    bit          known0;
    bit          known1;
    bit [1:0]    ok;
    bit          parity_fail;
  } read_t;

  read_t       expect_read [int];
  int          expect_done_line [int];
  bit          write_edge [int];
  bit          debug_edge [int];
  bit          ready_seen [int];
  bit          enable_seen [int];
  bit          invalidate_seen [int];

  int          cycle;
  int          errors;
  int          reads_checked;
  int          debug_checked;
  int          done_checked;
  int          drops;
  int          parity_checked;
  int          hidden_chunks;
  int          hidden_parity;
  int          hidden_fills;
  int          marks_off_changes;
  int          shown_after;
  bit          filled_hidden [1024];

  // debug request in flight, with the stored word before every edge
  bit          debug_busy;
  int          debug_request_cycle;
  logic [63:0] debug_snapshot [int];
  bit          debug_snapshot_known [int];
  int          last_reset_cycle;

  int          pool [8];
  int          last_take_cycle;
  int          last_first_cycle;
  int          reset_from;
  int          reset_until;
  int          reset_count;
  int          hidden_done;
  bit          port_lead;

  function automatic bit even_parity(input logic [63:0] word);
    return ^word == 1'b0;
  endfunction

  function automatic int pick_line();
    if ($urandom_range(0, 3) == 0) begin
      return $urandom_range(0, 1023);
    end
    return pool[$urandom_range(0, 7)];
  endfunction

  function automatic logic [63:0] random_word(input bit bad);
    logic [63:0] word;
    word = {$urandom, $urandom};
    word[63] = ^word[62:0];
    if (bad) begin
      word[63] = ~word[63];
    end
    return word;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors < 20) begin
      $display("cycle %0d: %s", cycle, message);
    end
  endtask

  // clear all reference state for a reset
  task automatic model_reset();
    for (int line = 0; line < 1024; line++) begin
      model_valid[line] = 1'b0;
    end
    flight.delete();
    pending = 1'b0;
    expect_read.delete();
    expect_done_line.delete();
    write_edge.delete();
    debug_edge.delete();
    debug_busy = 1'b0;
  endtask

  // inputs for one cycle, chosen at the falling edge
  task automatic drive_cycle();
    bit   offer_first;
    bit   offer_second;
    int   line;
    bit   in_reset;

    // the pin's reset comes one cycle ahead of the core's in functional mode, with it in test mode
    in_reset = cycle >= reset_from && cycle < reset_until;
    rst = in_reset;
    port_rst = port_lead ? (cycle + 1 >= reset_from && cycle + 1 < reset_until) : in_reset;

    first_take = 1'b0;
    line_take = 1'b0;
    pack_valid = 1'b0;
    req_valid = 1'b0;
    debug_request = 1'b0;
    invalidate = 1'b0;

    if (in_reset) begin
      return;
    end

    // enable mostly on, with rare short gaps
    if ($urandom_range(0, 499) == 0) begin
      core_enable = ~core_enable;
    end else if (!core_enable && $urandom_range(0, 19) == 0) begin
      core_enable = 1'b1;
    end
    invalidate = ($urandom_range(0, 999) == 0);

    // marks_off set now and then for some tens of cycles
    if (core_marks_off ? $urandom_range(0, 39) == 0 : $urandom_range(0, 199) == 0) begin
      core_marks_off = ~core_marks_off;
      marks_off_changes++;
    end

    // fill beats, one per cycle, lines no closer than the scan allows
    offer_second = pending && (cycle - last_first_cycle >= 1) && (cycle - last_take_cycle >= LINE_GAP) && $urandom_range(0, 3) != 0;
    offer_first = !offer_second && $urandom_range(0, 2) != 0;
    if (offer_second) begin
      line_take = 1'b1;
      line_index = 10'(pending_line);
      last_take_cycle = cycle;
    end else if (offer_first) begin
      line = pick_line();
      first_take = 1'b1;
      first_line = 10'(line);
      last_first_cycle = cycle;
    end

    // pack of the line taken PACK_CYCLE - 1 cycles ago
    foreach (flight[index]) begin
      if (flight[index].take_edge + PACK_CYCLE == cycle) begin
        pack_valid = 1'b1;
        pack_line = 10'(flight[index].line);
        pack_word = flight[index].word;
      end
    end
    if (!pack_valid && $urandom_range(0, 1) == 0) begin
      pack_line = 10'($urandom);
      pack_word = {8{$urandom}};
    end

    // fetch request loaded at the last edge if ready was high before it
    if (ready_seen.exists(cycle - 1) && ready_seen[cycle - 1] && $urandom_range(0, 9) < 7) begin
      req_valid = 1'b1;
      req_line = 10'(pick_line());
      req_next_line = 10'(pick_line());
      req_chunk = 2'($urandom_range(0, 3));
    end else if ($urandom_range(0, 1) == 0) begin
      req_line = 10'($urandom);
      req_next_line = 10'($urandom);
      req_chunk = 2'($urandom);
    end

    // debug read, fields held until done
    if (!debug_busy && $urandom_range(0, 49) == 0) begin
      debug_request = 1'b1;
      debug_line = 10'(pick_line());
      debug_chunk = 2'($urandom_range(0, 3));
      debug_busy = 1'b1;
      debug_request_cycle = cycle;
    end
  endtask

  // reference model of the edge that ends this cycle
  task automatic model_edge();
    int take;
    read_t result;
    int second_line;
    int first_chunk;
    int second_chunk;

    enable_seen[cycle] = core_enable;
    invalidate_seen[cycle] = invalidate;
    // a write whose bank registers loaded before the reset still reaches the SRAM
    if (rst) begin
      foreach (flight[index]) begin
        if (flight[index].take_edge + WRITE_EDGE == cycle) begin
          for (int chunk = 0; chunk < 4; chunk++) begin
            model_word[flight[index].line][chunk] = flight[index].word[64*chunk +: 64];
            model_known[flight[index].line][chunk] = 1'b1;
          end
        end
      end
      model_reset();
      last_reset_cycle = cycle;
      return;
    end

    if (debug_busy) begin
      debug_snapshot[cycle] = model_word[debug_line][debug_chunk];
      debug_snapshot_known[cycle] = model_known[debug_line][debug_chunk];
    end

    // drop conditions at this edge
    foreach (flight[index]) begin
      if (!core_enable || invalidate) begin
        flight[index].kept = 1'b0;
      end
      if (first_take && flight[index].line == first_line) begin
        flight[index].kept = 1'b0;
      end
    end
    if (pending && (!core_enable || invalidate)) begin
      pending_kept = 1'b0;
    end

    // fetch sampling: request loaded at edge cycle - 1, SRAM at edge cycle + 1
    if (req_valid) begin
      fetch_sample(int'(req_line), int'(req_next_line), int'(req_chunk));
    end

    // writes at this edge
    for (int index = flight.size() - 1; index >= 0; index--) begin
      if (flight[index].take_edge + WRITE_EDGE == cycle) begin
        for (int chunk = 0; chunk < 4; chunk++) begin
          model_word[flight[index].line][chunk] = flight[index].word[64*chunk +: 64];
          model_known[flight[index].line][chunk] = 1'b1;
        end
        if (flight[index].kept) begin
          model_valid[flight[index].line] = 1'b1;
          hidden_fills += core_marks_off;
          filled_hidden[flight[index].line] = core_marks_off;
        end else begin
          drops++;
        end
        flight.delete(index);
      end
    end

    // clears after sets, so that a clear at the write edge wins
    if (first_take) begin
      model_valid[first_line] = 1'b0;
    end
    if (invalidate) begin
      for (int line = 0; line < 1024; line++) begin
        model_valid[line] = 1'b0;
      end
    end

    // line events seen at this edge
    if (first_take) begin
      pending = 1'b1;
      pending_line = int'(first_line);
      pending_kept = enable_seen[cycle - 1] && !invalidate_seen[cycle - 1] && core_enable && !invalidate;
    end
    if (line_take) begin
      fill_t entry;
      entry.line = pending_line;
      entry.take_edge = cycle - 1;
      entry.kept = pending_kept && core_enable && !invalidate;
      for (int chunk = 0; chunk < 4; chunk++) begin
        entry.word[64*chunk +: 64] = random_word($urandom_range(0, 19) == 0);
      end
      flight.push_back(entry);
      pending = 1'b0;
      expect_done_line[entry.take_edge + DONE_CYCLE] = entry.line;
      write_edge[entry.take_edge + WRITE_EDGE] = 1'b1;
    end
  endtask

  // the SRAM edge of a fetch seen in this cycle is the next edge, after this edge's updates
  int   sample_line0;
  int   sample_line1;
  int   sample_chunk;
  bit   sample_pending;

  task automatic fetch_sample(input int line, input int next_line, input int chunk);
    sample_pending = 1'b1;
    sample_line0 = line;
    sample_line1 = (chunk == 3) ? next_line : line;
    sample_chunk = chunk;
  endtask

  // evaluate a sample at its SRAM edge, before that edge's updates
  task automatic sram_edge();
    read_t result;
    int    chunk1;
    if (!sample_pending) begin
      return;
    end
    sample_pending = 1'b0;
    if (rst) begin
      return;
    end
    chunk1 = (sample_chunk + 1) % 4;
    result.valid = 1'b1;
    result.word0 = model_word[sample_line0][sample_chunk];
    result.word1 = model_word[sample_line1][chunk1];
    result.known0 = model_known[sample_line0][sample_chunk];
    result.known1 = model_known[sample_line1][chunk1];
    result.ok[0] = model_valid[sample_line0] && core_enable && !core_marks_off && result.known0 && even_parity(result.word0);
    result.ok[1] = model_valid[sample_line1] && core_enable && !core_marks_off && result.known1 && even_parity(result.word1);
    result.parity_fail = (model_valid[sample_line0] && !even_parity(result.word0)) || (model_valid[sample_line1] && !even_parity(result.word1));
    if (core_marks_off) begin
      hidden_chunks += (model_valid[sample_line0] && core_enable && result.known0 && even_parity(result.word0)) +
                       (model_valid[sample_line1] && core_enable && result.known1 && even_parity(result.word1));
      hidden_parity += result.parity_fail;
    end else if ((result.ok[0] && filled_hidden[sample_line0]) || (result.ok[1] && filled_hidden[sample_line1])) begin
      shown_after++;
    end
    filled_hidden[sample_line0] &= !result.ok[0];
    filled_hidden[sample_line1] &= !result.ok[1];
    expect_read[cycle + 3] = result;
  endtask

  // outputs of this cycle
  task automatic check_cycle();
    bit expect_ready;
    ready_seen[cycle] = fetch_ready;

    // both port registers clear at an edge that samples port_rst high
    if (port_rst === 1'b1) begin
      if (fetch_ready !== 1'b0 || fill_done !== 1'b0) begin
        fail($sformatf("fetch_ready %b and fill_done %b after an edge with port_rst high", fetch_ready, fill_done));
      end
      if (expect_done_line.exists(cycle)) begin
        hidden_done += !rst;
        expect_done_line.delete(cycle);
      end
    end

    if (rst || cycle < 8) begin
      return;
    end

    // ready falls exactly for a taken SRAM edge, two edges after the accepting
    // edge; checked six cycles late, once any debug slot there has been reported
    if (cycle - 6 < last_reset_cycle - 12 || cycle - 6 > last_reset_cycle + 1) begin
      expect_ready = !write_edge.exists(cycle - 4) && !debug_edge.exists(cycle - 4);
      if (ready_seen[cycle - 6] !== expect_ready) begin
        fail($sformatf("fetch_ready %b in cycle %0d, expected %b", ready_seen[cycle - 6], cycle - 6, expect_ready));
      end
    end

    if (expect_done_line.exists(cycle)) begin
      if (fill_done !== 1'b1 || fill_done_line !== 10'(expect_done_line[cycle])) begin
        fail($sformatf("fill_done %b line %0d, expected line %0d", fill_done, fill_done_line, expect_done_line[cycle]));
      end
      done_checked++;
    end else if (fill_done !== 1'b0) begin
      fail("fill_done without a line");
    end

    if (expect_read.exists(cycle)) begin
      read_t result;
      result = expect_read[cycle];
      if (rd_valid !== 1'b1) begin
        fail("rd_valid missing");
      end else begin
        if (rd_chunk_ok !== result.ok) begin
          fail($sformatf("rd_chunk_ok %b, expected %b", rd_chunk_ok, result.ok));
        end
        if (result.ok[0] && rd_word0 !== result.word0) begin
          fail("rd_word0 differs");
        end
        if (result.ok[1] && rd_word1 !== result.word1) begin
          fail("rd_word1 differs");
        end
        if (parity_fail !== result.parity_fail) begin
          fail($sformatf("parity_fail %b, expected %b", parity_fail, result.parity_fail));
        end
        parity_checked += result.parity_fail;
      end
      reads_checked++;
    end else begin
      if (rd_valid !== 1'b0) begin
        fail("rd_valid without a request");
      end
      if (parity_fail !== 1'b0) begin
        fail("parity_fail without a request");
      end
    end

    // debug: slot three edges before done, at least four after the request
    if (debug_done === 1'b1) begin
      int slot;
      slot = cycle - 3;
      if (!debug_busy) begin
        fail("debug_done without a request");
      end else begin
        if (slot < debug_request_cycle + 4 || slot > debug_request_cycle + 6) begin
          fail($sformatf("debug slot at edge %0d for a request seen at edge %0d", slot, debug_request_cycle));
        end
        if (write_edge.exists(slot)) begin
          fail("debug slot on a fill write edge");
        end
        if (debug_snapshot_known[slot] && debug_word !== debug_snapshot[slot]) begin
          fail("debug_word differs");
        end
        debug_edge[slot] = 1'b1;
        debug_checked++;
      end
      debug_busy = 1'b0;
    end
  endtask

  initial begin
    void'($urandom(SEED));
    for (int index = 0; index < 8; index++) begin
      pool[index] = $urandom_range(0, 1023);
    end
    pool[1] = pool[0] ^ 10'h100;
    for (int line = 0; line < 1024; line++) begin
      for (int chunk = 0; chunk < 4; chunk++) begin
        model_known[line][chunk] = 1'b0;
      end
    end
    errors = 0;
    core_enable = 1'b1;
    core_marks_off = 1'b0;
    hidden_chunks = 0;
    hidden_parity = 0;
    hidden_fills = 0;
    marks_off_changes = 0;
    shown_after = 0;
    last_take_cycle = -10;
    last_first_cycle = -10;
    reset_from = 0;
    reset_until = 4;
    reset_count = 0;
    hidden_done = 0;
    port_lead = 1'b1;
    port_rst = 1'b1;
    rst = 1'b1;
    sample_pending = 1'b0;
    last_reset_cycle = -100;
    model_reset();

    for (cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      check_cycle();
      // six resets in mid traffic, alternately as in functional and test mode; a
      // functional one waits for a fill_done due just after its first edge
      if (reset_count < 6 && cycle >= (reset_count + 1) * CYCLES / 8 && cycle >= reset_until + 20) begin
        port_lead = reset_count % 2 == 0;
        if (!port_lead || expect_done_line.exists(cycle + 1)) begin
          reset_from = cycle + 1;
          reset_until = cycle + 4;
          reset_count++;
        end
      end
      drive_cycle();
      sram_edge();
      model_edge();
    end

    $display("mark_banks_tb SCAN_BYTES=%0d: %0d reads, %0d debug reads, %0d fill_done, %0d dropped lines, %0d parity failures checked",
             SCAN_BYTES, reads_checked, debug_checked, done_checked, drops, parity_checked);
    $display("mark_banks_tb SCAN_BYTES=%0d: %0d resets, %0d fill_done pulses cleared by port_rst alone", SCAN_BYTES,
             reset_count, hidden_done);
    $display("mark_banks_tb SCAN_BYTES=%0d: marks_off changed %0d times, %0d chunks of valid lines hidden, %0d parity failures and %0d fills kept while set, %0d shown after the clear",
             SCAN_BYTES, marks_off_changes, hidden_chunks, hidden_parity, hidden_fills, shown_after);
    if (errors != 0 || reads_checked < CYCLES / 4 || debug_checked < CYCLES / 200 || drops == 0 || parity_checked == 0 ||
        reset_count < 6 || hidden_done < 3 || marks_off_changes < 100 || hidden_chunks == 0 || hidden_parity == 0 ||
        hidden_fills == 0 || shown_after == 0) begin
      $display("FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

endmodule
