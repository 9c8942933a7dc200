module len_decode_tb;

  parameter int SCAN_BYTES = 32;
  parameter int LINES = 1143;

  localparam int WINDOWS = LINES * 64 / SCAN_BYTES;
  localparam int VECTOR_BITS = 23 * SCAN_BYTES;
  localparam int IN_BITS = 8 * (SCAN_BYTES + 14);

  logic                       clk;
  logic                       rst;
  logic                       in_valid;
  logic [IN_BITS-1:0]         in_bytes;
  logic                       len_valid;
  logic [4*SCAN_BYTES-1:0]    len;
  logic                       branch_valid;
  logic [3*SCAN_BYTES-1:0]    branch_type;
  logic [16*SCAN_BYTES-1:0]   branch_offset;

  len_decode #(
    .SCAN_BYTES (SCAN_BYTES)
  ) dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .in_valid      (in_valid),
    .in_bytes      (in_bytes),
    .len_valid     (len_valid),
    .len           (len),
    .branch_valid  (branch_valid),
    .branch_type   (branch_type),
    .branch_offset (branch_offset)
  );

  logic [511:0]           lines [0:LINES-1];
  logic [VECTOR_BITS-1:0] vectors [0:WINDOWS-1];

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // window bytes with zeros past the line end
  function automatic logic [IN_BITS-1:0] window_bytes(input int window);
    logic [511+8*(SCAN_BYTES+14):0] wide;
    int base;
    wide = '0;
    wide[511:0] = lines[window * SCAN_BYTES / 64];
    base = (window * SCAN_BYTES) % 64;
    return wide[8*base +: IN_BITS];
  endfunction

  // expected pipeline, two edges from in_valid to the outputs
  logic expect_valid_1;
  logic expect_valid_2;
  int   expect_window_1;
  int   expect_window_2;
  int   presented;
  int   checked;
  int   errors;
  int   lost;

  always @(posedge clk) begin
    expect_valid_2 <= rst ? 1'b0 : expect_valid_1;
    expect_window_2 <= expect_window_1;
    expect_valid_1 <= rst ? 1'b0 : in_valid;
    expect_window_1 <= presented - 1;
  end

  task automatic compare(input int window);
    logic [VECTOR_BITS-1:0] vector;
    vector = vectors[window];
    for (int position = 0; position < SCAN_BYTES; position++) begin
      logic [3:0]  want_length;
      logic [2:0]  want_type;
      logic [15:0] want_offset;
      want_length = vector[4*position +: 4];
      want_type = vector[4*SCAN_BYTES + 3*position +: 3];
      want_offset = vector[7*SCAN_BYTES + 16*position +: 16];
      if (len[4*position +: 4] !== want_length || branch_type[3*position +: 3] !== want_type || branch_offset[16*position +: 16] !== want_offset) begin
        if (errors < 10) begin
          $display("mismatch window %0d byte %0d: length %0d type %0d offset %h, expected %0d %0d %h", window, position, len[4*position +: 4], branch_type[3*position +: 3], branch_offset[16*position +: 16], want_length, want_type, want_offset);
        end
        errors++;
      end
    end
    checked++;
  endtask

  always @(negedge clk) begin
    if (len_valid !== expect_valid_2 || branch_valid !== expect_valid_2) begin
      $display("valid mismatch at %0t: len_valid %b branch_valid %b expected %b", $time, len_valid, branch_valid, expect_valid_2);
      errors++;
    end else if (expect_valid_2) begin
      compare(expect_window_2);
    end
  end

  initial begin
    string cases;
    int seed;
    int resets;
    cases = "tests/cases";
    seed = 1;
    void'($value$plusargs("cases=%s", cases));
    void'($value$plusargs("seed=%d", seed));
    $readmemh({cases, "/fill_lines.hex"}, lines);
    $readmemh({cases, "/len_vectors_", $sformatf("%0d", SCAN_BYTES), ".hex"}, vectors);
    void'($urandom(seed));

    rst = 1'b1;
    in_valid = 1'b0;
    in_bytes = '0;
    presented = 0;
    checked = 0;
    errors = 0;
    lost = 0;
    resets = 0;
    repeat (3) @(negedge clk);
    rst = 1'b0;

    // back-to-back windows with random gaps, and one reset in mid-stream
    while (presented < WINDOWS) begin
      @(negedge clk);
      rst = 1'b0;
      if (presented == WINDOWS / 2 && resets == 0) begin
        rst = 1'b1;
        resets++;
      end
      if ($urandom_range(0, 3) == 0) begin
        in_valid = 1'b0;
        for (int word = 0; word < IN_BITS / 16; word++) begin
          in_bytes[16*word +: 16] = 16'($urandom());
        end
      end else begin
        in_valid = 1'b1;
        in_bytes = window_bytes(presented);
        presented++;
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
    rst = 1'b0;
    repeat (4) @(negedge clk);

    lost = WINDOWS - checked;
    $display("len_decode SCAN_BYTES=%0d: %0d windows checked, %0d dropped by reset, %0d byte errors", SCAN_BYTES, checked, lost, errors);
    if (errors == 0 && lost <= 2 && checked > 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL");
      $fatal(1, "len_decode mismatches");
    end
  end

endmodule
