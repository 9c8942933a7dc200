module ctrl_core (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // held levels and request from the fabric
  input  logic        fabric_enable,
  input  logic        fabric_parity_inject,
  input  logic        fabric_marks_off,
  input  logic        fabric_request,
  input  logic [1:0]  fabric_kind,
  input  logic [9:0]  fabric_line,
  input  logic [1:0]  fabric_chunk,
  input  logic        fabric_tag,

  // acknowledge and held results to the fabric
  output logic        core_acknowledge,
  output logic        core_tag,
  output logic [63:0] core_word,
  output logic        parity_error,

  // core-side controls
  output logic        core_enable,
  output logic        core_parity_inject,
  output logic        core_marks_off,
  output logic        invalidate,
  output logic        debug_request,
  output logic [9:0]  debug_line,
  output logic [1:0]  debug_chunk,

  // results from mark_banks
  input  logic        debug_done,
  input  logic [63:0] debug_word,
  input  logic        parity_fail
);

  localparam logic [1:0] KIND_INVALIDATE = 2'd0;
  localparam logic [1:0] KIND_CLEAR = 2'd1;
  localparam logic [1:0] KIND_DEBUG = 2'd2;

  // level crossings
  logic enable_sync;

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_enable_sync (
    .clk      (clk),
    .rst      (rst),
    .async_in (fabric_enable),
    .sync_out (enable_sync)
  );

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_inject_sync (
    .clk      (clk),
    .rst      (rst),
    .async_in (fabric_parity_inject),
    .sync_out (core_parity_inject)
  );

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_marks_off_sync (
    .clk      (clk),
    .rst      (rst),
    .async_in (fabric_marks_off),
    .sync_out (core_marks_off)
  );

  // enable as seen by the core, one edge behind the synchronizer so that
  // the invalidate of a rise acts before any fetch samples the new enable
  always_ff @(posedge clk) begin
    if (rst) begin
      core_enable <= 1'b1;
    end else begin
      core_enable <= enable_sync;
    end
  end

  // request handshake
  logic       request_sync;
  logic       start;
  logic       settling;
  logic [1:0] settle_count;
  logic       debug_waiting;
  logic       invalidate_request;

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk      (clk),
    .rst      (rst),
    .async_in (fabric_request),
    .sync_out (request_sync)
  );

  assign start = request_sync & ~core_acknowledge & ~settling & ~debug_waiting;

  always_ff @(posedge clk) begin
    if (rst) begin
      core_acknowledge <= 1'b0;
      settling <= 1'b0;
      settle_count <= '0;
      debug_waiting <= 1'b0;
      invalidate_request <= 1'b0;
      debug_request <= 1'b0;
    end else begin
      invalidate_request <= start & (fabric_kind == KIND_INVALIDATE);
      debug_request <= start & (fabric_kind == KIND_DEBUG);

      if (start & (fabric_kind == KIND_DEBUG)) begin
        debug_waiting <= 1'b1;
      end else if (debug_done) begin
        debug_waiting <= 1'b0;
      end

      // an acknowledge comes four edges after a parity clear, so the cleared
      // bit has crossed to the fabric no later than the acknowledge
      if (start & (fabric_kind != KIND_DEBUG)) begin
        settling <= 1'b1;
        settle_count <= '0;
      end else if (settling) begin
        settle_count <= settle_count + 2'd1;
        if (settle_count == 2'd3) begin
          settling <= 1'b0;
        end
      end

      // no acknowledge for a request that has already fallen
      if (((settling & (settle_count == 2'd3)) | (debug_waiting & debug_done)) & request_sync) begin
        core_acknowledge <= 1'b1;
      end else if (~request_sync) begin
        core_acknowledge <= 1'b0;
      end
    end
  end

  assign invalidate = invalidate_request | (enable_sync & ~core_enable);

  // request fields held for the fabric, not reset
  logic start_clk;
  logic word_clk;

  clock_gate u_start_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (start_clk)
  );

  always_ff @(posedge start_clk) begin
    core_tag <= fabric_tag;
    debug_line <= fabric_line;
    debug_chunk <= fabric_chunk;
  end

  clock_gate u_word_gate (
    .clk       (clk),
    .enable    (debug_waiting & debug_done),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    core_word <= debug_word;
  end

  // sticky parity error, a detection wins over a clear at the same edge
  always_ff @(posedge clk) begin
    if (rst) begin
      parity_error <= 1'b0;
    end else if (parity_fail) begin
      parity_error <= 1'b1;
    end else if (start & (fabric_kind == KIND_CLEAR)) begin
      parity_error <= 1'b0;
    end
  end

endmodule
