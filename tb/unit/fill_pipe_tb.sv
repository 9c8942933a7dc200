module fill_pipe_tb;

  parameter int SCAN_BYTES = 32;
  parameter int LINES = 1143;
  parameter int ROUNDS = 3;

  localparam int FEED_BITS = 8 * (SCAN_BYTES + 14);
  // edge at which a pack is sampled, counted from the edge that accepts the second beat
  localparam int PACK_SAMPLE = (SCAN_BYTES == 16) ? 9 : 7;

  logic clk;
  logic rst_n;
  logic rst_q;
  logic core_rst;
  logic parity_inject;

  logic         fill_valid;
  logic         fill_last;
  logic [9:0]   fill_line;
  logic [255:0] fill_data;
  logic         port_ready;
  logic         ready;

  logic         first_take;
  logic [9:0]   first_line;
  logic         line_take;
  logic [9:0]   line_index;
  logic         window_valid;
  logic         window_first;
  logic         window_last;
  logic [FEED_BITS-1:0] window_bytes;

  logic                     len_valid;
  logic [4*SCAN_BYTES-1:0]  len;
  logic                     branch_valid;
  logic [3*SCAN_BYTES-1:0]  branch_type;
  logic [16*SCAN_BYTES-1:0] branch_offset;

  logic                  start_valid;
  logic                  start_first;
  logic                  start_last;
  logic [SCAN_BYTES-1:0] start;

  logic         marks_valid;
  logic [251:0] mark_body;
  logic [7:0]   slot_parity;

  logic         pack_valid;
  logic [9:0]   pack_line;
  logic [255:0] pack_word;

  // reset as distributed in pdec
  always @(posedge clk) begin
    rst_q <= ~rst_n;
  end

  assign core_rst = rst_q;
  assign port_ready = ready;

  fill_in #(
    .SCAN_BYTES (SCAN_BYTES)
  ) u_fill_in (
    .clk          (clk),
    .rst          (core_rst),
    .port_rst     (~rst_n),
    .scan_en      (1'b0),
    .fill_valid   (fill_valid),
    .port_ready   (port_ready),
    .fill_last    (fill_last),
    .fill_line    (fill_line),
    .fill_data    (fill_data),
    .ready        (ready),
    .first_take   (first_take),
    .first_line   (first_line),
    .line_take    (line_take),
    .line_index   (line_index),
    .window_valid (window_valid),
    .window_first (window_first),
    .window_last  (window_last),
    .window_bytes (window_bytes)
  );

  len_decode #(
    .SCAN_BYTES (SCAN_BYTES)
  ) u_len_decode (
    .clk           (clk),
    .rst           (core_rst),
    .scan_en       (1'b0),
    .in_valid      (window_valid),
    .in_bytes      (window_bytes),
    .len_valid     (len_valid),
    .len           (len),
    .branch_valid  (branch_valid),
    .branch_type   (branch_type),
    .branch_offset (branch_offset)
  );

  start_chain #(
    .SCAN_BYTES (SCAN_BYTES)
  ) u_start_chain (
    .clk          (clk),
    .rst          (core_rst),
    .scan_en      (1'b0),
    .window_first (window_first),
    .window_last  (window_last),
    .len_valid    (len_valid),
    .len          (len),
    .start_valid  (start_valid),
    .start_first  (start_first),
    .start_last   (start_last),
    .start        (start)
  );

  branch_extract #(
    .SCAN_BYTES (SCAN_BYTES)
  ) u_branch_extract (
    .clk           (clk),
    .rst           (core_rst),
    .scan_en       (1'b0),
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

  mark_pack #(
    .SCAN_BYTES (SCAN_BYTES)
  ) u_mark_pack (
    .clk           (clk),
    .rst           (core_rst),
    .scan_en       (1'b0),
    .parity_inject (parity_inject),
    .line_take     (line_take),
    .line_index    (line_index),
    .marks_valid   (marks_valid),
    .mark_body     (mark_body),
    .slot_parity   (slot_parity),
    .pack_valid    (pack_valid),
    .pack_line     (pack_line),
    .pack_word     (pack_word)
  );

  // case files from the reference model
  logic [511:0] lines [LINES];
  logic [255:0] marks [LINES];

  initial begin
    string line_file;
    string mark_file;
    if (!$value$plusargs("lines=%s", line_file)) begin
      line_file = "tests/cases/fill_lines.hex";
    end
    if (!$value$plusargs("marks=%s", mark_file)) begin
      mark_file = "tests/cases/fill_marks.hex";
    end
    $readmemh(line_file, lines);
    $readmemh(mark_file, marks);
    for (int entry = 0; entry < LINES; entry++) begin
      if ($isunknown(lines[entry]) || $isunknown(marks[entry])) begin
        $fatal(1, "case files incomplete at entry %0d", entry);
      end
    end
  end

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // beats to offer, entry -1 marks a junk beat
  typedef struct {
    logic         last;
    logic [9:0]   line;
    logic [255:0] data;
    int           entry;
  } beat_t;

  typedef struct {
    longint     sample_edge;
    logic [9:0] line;
    int         entry;
  } expect_t;

  beat_t   beats [$];
  longint  release_edge = -1;
  longint  accept_after_release = -1;
  expect_t expected [$];

  longint edge_count;
  int     errors;
  int     packs_checked;
  int     lines_completed;
  int     discarded;
  int     replaced;
  int     gap_percent;
  int     resets_done;
  logic   inject_history;
  longint last_complete_edge;
  int     min_spacing;
  longint saturated_first_edge;
  longint saturated_last_edge;
  int     saturated_lines;
  logic   saturated;

  task automatic add_line(input int entry, input logic [9:0] line);
    beats.push_back('{last: 1'b0, line: line, data: lines[entry][255:0], entry: entry});
    beats.push_back('{last: 1'b1, line: 10'($urandom), data: lines[entry][511:256], entry: entry});
  endtask

  task automatic add_junk_second();
    beats.push_back('{last: 1'b1, line: 10'($urandom), data: {8{$urandom}}, entry: -1});
  endtask

  task automatic add_junk_first();
    beats.push_back('{last: 1'b0, line: 10'($urandom), data: {8{$urandom}}, entry: -1});
  endtask

  // bench view of the fill port
  logic       pending = 1'b0;
  logic       rst_n_last = 1'b0;
  logic [9:0] pending_line;
  int         pending_entry;
  longint     first_seen [$];
  logic [9:0] first_seen_line [$];
  longint     take_seen [$];
  logic [9:0] take_seen_line [$];

  always @(posedge clk) begin
    edge_count <= edge_count + 1;

    // a core reset at this edge loses every pack not yet registered
    if (core_rst) begin
      pending = 1'b0;
      while (expected.size() > 0 && expected[expected.size()-1].sample_edge > edge_count) begin
        void'(expected.pop_back());
      end
    end

    // port behaviour: low after every edge that samples rst_n low, else as the logic sets it
    if (edge_count > 0 && !rst_n_last && ready !== 1'b0) begin
      $error("fill_ready high at edge %0d after an edge that sampled rst_n low", edge_count);
      errors++;
    end
    if (edge_count > 0 && rst_n_last && ready !== 1'b1 && (SCAN_BYTES == 32 || !pending)) begin
      $error("fill_ready low outside reset at edge %0d", edge_count);
      errors++;
    end
    rst_n_last = rst_n;

    if (fill_valid && port_ready) begin
      beat_t beat;
      if (release_edge >= 0 && accept_after_release < 0) begin
        accept_after_release = edge_count;
      end
      beat = beats.pop_front();
      if (!beat.last) begin
        if (pending) begin
          replaced++;
        end
        pending = 1'b1;
        pending_line = beat.line;
        pending_entry = beat.entry;
        first_seen.push_back(edge_count + 1);
        first_seen_line.push_back(beat.line);
      end else if (pending) begin
        pending = 1'b0;
        if (pending_entry < 0) begin
          $fatal(1, "bench completed a junk line");
        end
        expected.push_back('{sample_edge: edge_count + PACK_SAMPLE, line: pending_line, entry: pending_entry});
        take_seen.push_back(edge_count + 1);
        take_seen_line.push_back(pending_line);
        lines_completed++;
        if (last_complete_edge >= 0 && int'(edge_count - last_complete_edge) < min_spacing) begin
          min_spacing = int'(edge_count - last_complete_edge);
        end
        last_complete_edge = edge_count;
        if (saturated) begin
          if (saturated_lines == 0) begin
            saturated_first_edge = edge_count;
          end
          saturated_last_edge = edge_count;
          saturated_lines++;
        end
      end else begin
        discarded++;
      end
    end
  end

  // first_take and line_take in the cycle after their accepting edge
  always @(posedge clk) begin
    if (core_rst) begin
      first_seen.delete();
      first_seen_line.delete();
      take_seen.delete();
      take_seen_line.delete();
    end else begin
      if (first_take) begin
        if (first_seen.size() == 0 || first_seen[0] != edge_count || first_seen_line[0] != first_line) begin
          $error("unexpected first_take at edge %0d, line %0h", edge_count, first_line);
          errors++;
        end
        if (first_seen.size() > 0 && first_seen[0] == edge_count) begin
          void'(first_seen.pop_front());
          void'(first_seen_line.pop_front());
        end
      end
      if (first_seen.size() > 0 && first_seen[0] < edge_count) begin
        $error("first_take missing at edge %0d", first_seen[0]);
        errors++;
        void'(first_seen.pop_front());
        void'(first_seen_line.pop_front());
      end
      if (line_take) begin
        if (take_seen.size() == 0 || take_seen[0] != edge_count || take_seen_line[0] != line_index) begin
          $error("unexpected line_take at edge %0d, line %0h", edge_count, line_index);
          errors++;
        end
        if (take_seen.size() > 0 && take_seen[0] == edge_count) begin
          void'(take_seen.pop_front());
          void'(take_seen_line.pop_front());
        end
      end
      if (take_seen.size() > 0 && take_seen[0] < edge_count) begin
        $error("line_take missing at edge %0d", take_seen[0]);
        errors++;
        void'(take_seen.pop_front());
        void'(take_seen_line.pop_front());
      end
    end
  end

  // packs against the model's mark words, parity inverted while inject was set at the pack edge
  always @(posedge clk) begin
    inject_history <= parity_inject;
    if (pack_valid === 1'b1) begin
      if (expected.size() == 0 || expected[0].sample_edge != edge_count) begin
        $error("unexpected pack at edge %0d, line %0h", edge_count, pack_line);
        errors++;
      end else begin
        expect_t item;
        logic [255:0] want;
        item = expected.pop_front();
        want = marks[item.entry];
        if (inject_history) begin
          for (int chunk = 0; chunk < 4; chunk++) begin
            want[64*chunk+63] = ~want[64*chunk+63];
          end
        end
        if (pack_line !== item.line || pack_word !== want) begin
          $error("pack mismatch at edge %0d, entry %0d, line %0h (got %0h)", edge_count, item.entry, item.line, pack_line);
          for (int chunk = 0; chunk < 4; chunk++) begin
            $display("  chunk %0d got %016h want %016h", chunk, pack_word[64*chunk +: 64], want[64*chunk +: 64]);
          end
          errors++;
        end
        packs_checked++;
      end
    end else if (pack_valid !== 1'b0 && !core_rst) begin
      $error("pack_valid unknown at edge %0d", edge_count);
      errors++;
    end
    if (expected.size() > 0 && expected[0].sample_edge < edge_count) begin
      $error("pack missing for entry %0d at edge %0d", expected[0].entry, expected[0].sample_edge);
      errors++;
      void'(expected.pop_front());
    end
  end

  // driver, changes on the falling edge
  always @(negedge clk) begin
    if (beats.size() > 0 && ($urandom_range(99) >= gap_percent)) begin
      fill_valid <= 1'b1;
      fill_last <= beats[0].last;
      fill_line <= beats[0].line;
      fill_data <= beats[0].data;
    end else begin
      fill_valid <= 1'b0;
      fill_last <= 1'($urandom);
      fill_line <= 10'($urandom);
      fill_data <= {8{$urandom}};
    end
  end

  task automatic wait_idle();
    while (beats.size() > 0) begin
      @(posedge clk);
    end
    repeat (PACK_SAMPLE + 4) @(posedge clk);
  endtask

  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    resets_done++;
  endtask

  initial begin
    int order [LINES];
    errors = 0;
    packs_checked = 0;
    lines_completed = 0;
    discarded = 0;
    replaced = 0;
    resets_done = 0;
    edge_count = 0;
    last_complete_edge = -1;
    min_spacing = 1000;
    saturated = 1'b0;
    saturated_lines = 0;
    gap_percent = 0;
    parity_inject = 1'b0;
    fill_valid = 1'b0;
    fill_last = 1'b0;
    fill_line = '0;
    fill_data = '0;
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int entry = 0; entry < LINES; entry++) begin
      order[entry] = entry;
    end

    // saturated stream of every line in file order
    saturated = 1'b1;
    for (int entry = 0; entry < LINES; entry++) begin
      add_line(entry, 10'(entry));
    end
    wait_idle();
    saturated = 1'b0;

    for (int round = 0; round < ROUNDS; round++) begin
      order.shuffle();
      gap_percent = 10 + 20 * round;
      for (int step = 0; step < LINES; step++) begin
        if ($urandom_range(15) == 0) begin
          add_junk_second();
        end
        if ($urandom_range(15) == 0) begin
          add_junk_first();
        end
        add_line(order[step], 10'($urandom));
      end
      fork
        begin
          while (beats.size() > 0) begin
            @(negedge clk);
            if ($urandom_range(63) == 0) begin
              parity_inject = ~parity_inject;
            end
          end
        end
        begin
          // a core reset in mid-traffic
          repeat (200 + $urandom_range(200)) @(negedge clk);
          core_reset(1 + $urandom_range(3));
        end
      join
      wait_idle();
    end

    // a reset of one cycle with a first beat pending, then a line offered from the first edge after it
    gap_percent = 0;
    add_junk_first();
    while (beats.size() > 0) begin
      @(posedge clk);
    end
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    resets_done++;
    release_edge = edge_count;
    add_line(0, 10'h3ff);
    wait_idle();
    if (accept_after_release != release_edge + 1) begin
      $error("first beat after the reset accepted at edge %0d, release at edge %0d", accept_after_release, release_edge);
      errors++;
    end

    if (expected.size() != 0) begin
      $error("%0d packs never came", expected.size());
      errors++;
    end
    $display("fill_pipe_tb SCAN_BYTES=%0d: %0d lines completed, %0d packs checked, %0d discarded beats, %0d replaced first beats, %0d resets",
             SCAN_BYTES, lines_completed, packs_checked, discarded, replaced, resets_done);
    $display("fill_pipe_tb SCAN_BYTES=%0d: saturated stream %0d lines in %0d cycles, %0.2f cycles per line; closest line spacing %0d cycles",
             SCAN_BYTES, saturated_lines, saturated_last_edge - saturated_first_edge,
             real'(saturated_last_edge - saturated_first_edge) / real'(saturated_lines - 1), min_spacing);
    if (min_spacing < 64 / SCAN_BYTES) begin
      $error("lines completed %0d cycles apart", min_spacing);
      errors++;
    end
    if (int'(saturated_last_edge - saturated_first_edge) != (saturated_lines - 1) * 64 / SCAN_BYTES) begin
      $error("saturated stream did not take %0d cycles per line", 64 / SCAN_BYTES);
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "fill_pipe_tb FAILED with %0d errors", errors);
    end
    $display("fill_pipe_tb PASSED");
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "fill_pipe_tb timed out");
  end

endmodule
