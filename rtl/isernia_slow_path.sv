// Slow-path line buffer

module isernia_slow_path #(
  parameter int DEPTH = 4
) (
  input  logic         clock,
  input  logic         reset,
  input  logic         scan_enable,

  input  logic         divert_valid,
  input  logic [6:0]   divert_tag,
  input  logic [511:0] divert_data,
  input  logic [127:0] divert_syndromes,
  input  logic         divert_live,
  input  logic         divert_mark_valid,
  input  logic [3:0]   divert_mark_device,
  input  logic         divert_sub,
  input  logic [1:0]   divert_rank,
  input  logic [4:0]   divert_bank,
  input  logic [2:0]   divert_region,
  output logic         divert_ready,

  output logic         result_valid,
  output logic [5:0]   result_tag,
  output logic [2:0]   result_status,
  output logic [511:0] result_data,
  input  logic         result_take,

  output logic         solver_start,
  output logic [63:0]  solver_syndromes [2],
  output logic         solver_erasure_valid,
  output logic [3:0]   solver_erasure_device,
  input  logic [1:0]   solver_ready,
  input  logic [1:0]   solver_done,
  input  logic [1:0]   solver_failed,
  input  logic [319:0] solver_error_values [2],

  output logic         slow_return_valid,
  output logic [5:0]   slow_return_slot,
  output logic [2:0]   slow_return_status,
  output logic [511:0] slow_return_data,

  output logic         event_valid,
  output logic         event_sub,
  output logic [1:0]   event_rank,
  output logic [4:0]   event_bank,
  output logic [2:0]   event_region,
  output logic [9:0]   event_devices
);

  localparam int INDEX_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [511:0] entry_data [DEPTH];
  logic [127:0] entry_syndromes [DEPTH];
  logic [6:0]   entry_tag [DEPTH];
  logic         entry_live [DEPTH];
  logic         entry_mark_valid [DEPTH];
  logic [3:0]   entry_mark_device [DEPTH];
  logic [10:0]  entry_context [DEPTH];
  logic [DEPTH-1:0] entry_failed;  // packed, so that synthesis keeps its registers by name

  logic [INDEX_WIDTH-1:0] head;
  logic [INDEX_WIDTH-1:0] done_index;
  logic [INDEX_WIDTH-1:0] start_index;
  logic [INDEX_WIDTH-1:0] tail;
  logic [COUNT_WIDTH-1:0] stored_count;
  logic [COUNT_WIDTH-1:0] finished_count;
  logic [COUNT_WIDTH-1:0] waiting_count;

  logic         pop;
  logic         done;
  logic         failed;
  logic         done_demand;
  logic [511:0] error_pattern;
  logic [511:0] merged_data;
  logic [9:0]   corrected_devices;
  logic [DEPTH-1:0] entry_write;
  logic [DEPTH-1:0] entry_merge;
  logic [DEPTH-1:0] head_select;
  logic [DEPTH-1:0] done_select;
  logic [DEPTH-1:0] start_select;
  logic [511:0] done_data;
  logic [127:0] start_syndromes;

  // Advance a pointer around the buffer
  function automatic logic [INDEX_WIDTH-1:0] next_index(input logic [INDEX_WIDTH-1:0] index);
    if (index == INDEX_WIDTH'(DEPTH - 1)) begin
      return '0;
    end
    return index + 1'b1;
  endfunction

  // Accept a line into a free entry or the oldest finished one
  // A full buffer still accepts a line when its head is finished, because that head leaves
  // in the same cycle, either into the bubble this divert leaves at R4 or to the scrub queue.
  assign divert_ready = (stored_count != COUNT_WIDTH'(DEPTH)) || (finished_count != '0);

  // Select entries by pointer
  for (genvar entry = 0; entry < DEPTH; entry++) begin : select_entry
    assign head_select[entry]  = result_take && (head == INDEX_WIDTH'(entry));
    assign done_select[entry]  = done_index == INDEX_WIDTH'(entry);
    assign start_select[entry] = start_index == INDEX_WIDTH'(entry);
  end

  // Offer the oldest finished result
  // result_data reads zero unless the result is taken, so the R4 rank can OR it in.
  assign result_valid  = (finished_count != '0) && !entry_tag[head][6];
  assign result_tag    = entry_tag[head][5:0];
  assign result_status = entry_failed[head] ? 3'd3 : 3'd2;

  always_comb begin
    result_data = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      result_data = result_data | (entry_data[entry] & {512{head_select[entry]}});
    end
  end

  // Patrol entries already went to the scrub queue when they finished.
  assign pop = (finished_count != '0) && (entry_tag[head][6] || result_take);

  // Start both solvers on the oldest waiting entry
  always_comb begin
    start_syndromes = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      start_syndromes = start_syndromes | (entry_syndromes[entry] & {128{start_select[entry]}});
    end
  end

  assign solver_start          = (waiting_count != '0) && (&solver_ready);
  assign solver_syndromes[0]   = start_syndromes[63:0];
  assign solver_syndromes[1]   = start_syndromes[127:64];
  assign solver_erasure_valid  = entry_mark_valid[start_index];
  assign solver_erasure_device = entry_mark_device[start_index];

  // Both solvers start together and take the same number of cycles, so they finish together.
  assign done   = &solver_done;
  assign failed = |solver_failed;

  // Map error values onto data lanes
  // Data lane 4d+m of beat 8c+2k+h takes bit 4h+m of the error at position 39-4d-k.
  for (genvar beat = 0; beat < 16; beat++) begin : pattern_beat
    for (genvar lane = 0; lane < 32; lane++) begin : pattern_lane
      localparam int CODEWORD = beat / 8;
      localparam int POSITION = 39 - 4 * (lane / 4) - (beat % 8) / 2;
      localparam int BIT = 4 * (beat % 2) + lane % 4;
      assign error_pattern[32*beat+lane] = solver_error_values[CODEWORD][8*POSITION+BIT];
    end
  end

  // Merge them into the finishing entry
  always_comb begin
    done_data = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      done_data = done_data | (entry_data[entry] & {512{done_select[entry]}});
    end
  end

  assign merged_data = done_data ^ error_pattern;
  assign done_demand = done && !entry_tag[done_index][6];

  // Move pointers and counts
  always_ff @(posedge clock) begin
    if (reset) begin
      head           <= '0;
      done_index     <= '0;
      start_index    <= '0;
      tail           <= '0;
      stored_count   <= '0;
      finished_count <= '0;
      waiting_count  <= '0;
    end else begin
      if (divert_valid) begin
        tail <= next_index(tail);
      end
      if (solver_start) begin
        start_index <= next_index(start_index);
      end
      if (done) begin
        done_index <= next_index(done_index);
      end
      if (pop) begin
        head <= next_index(head);
      end
      stored_count   <= stored_count + COUNT_WIDTH'(divert_valid) - COUNT_WIDTH'(pop);
      waiting_count  <= waiting_count + COUNT_WIDTH'(divert_valid) - COUNT_WIDTH'(solver_start);
      finished_count <= finished_count + COUNT_WIDTH'(done) - COUNT_WIDTH'(pop);
    end
  end

  // Write entries
  // A divert never lands on the entry being merged, since that entry is still unfinished.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : buffer_entry
    logic [1:0] data_gated_clock;
    logic       line_gated_clock;

    assign entry_write[entry] = divert_valid && (tail == INDEX_WIDTH'(entry));
    assign entry_merge[entry] = done_demand && !failed && (done_index == INDEX_WIDTH'(entry));

    for (genvar half = 0; half < 2; half++) begin : data_half
      isernia_clock_gate gate (
        .clock       (clock),
        .enable      (entry_write[entry] || entry_merge[entry]),
        .test_enable (scan_enable),
        .gated_clock (data_gated_clock[half])
      );

      logic [255:0] data_word;

      always_ff @(posedge data_gated_clock[half]) begin
        data_word <= (divert_data[256*half +: 256] & {256{entry_write[entry]}}) | (merged_data[256*half +: 256] & {256{!entry_write[entry]}});
      end

      assign entry_data[entry][256*half +: 256] = data_word;
    end

    isernia_clock_gate line_gate (
      .clock       (clock),
      .enable      (entry_write[entry]),
      .test_enable (scan_enable),
      .gated_clock (line_gated_clock)
    );

    logic [127:0] syndrome_word;
    logic [6:0]   tag_word;
    logic         live_bit;
    logic         mark_valid_bit;
    logic [3:0]   mark_device_word;
    logic [10:0]  context_word;

    always_ff @(posedge line_gated_clock) begin
      syndrome_word    <= divert_syndromes;
      tag_word         <= divert_tag;
      live_bit         <= divert_live;
      mark_valid_bit   <= divert_mark_valid;
      mark_device_word <= divert_mark_device;
      context_word     <= {divert_sub, divert_rank, divert_bank, divert_region};
    end

    assign entry_syndromes[entry]   = syndrome_word;
    assign entry_tag[entry]         = tag_word;
    assign entry_live[entry]        = live_bit;
    assign entry_mark_valid[entry]  = mark_valid_bit;
    assign entry_mark_device[entry] = mark_device_word;
    assign entry_context[entry]     = context_word;

    always_ff @(posedge clock) begin
      if (done && (done_index == INDEX_WIDTH'(entry))) begin
        entry_failed[entry] <= failed;
      end
    end
  end

  // Return patrol results a cycle after done
  // The finished-entry select already drives every data bit, so the scrub macros and slot
  // states get a rank of their own instead of sharing the done cycle.
  // The status is 2 (corrected) or 3 (failed), so only its low bit is stored.
  logic patrol_done;
  logic patrol_clock;
  logic slow_return_failed;

  assign slow_return_status = {2'b01, slow_return_failed};

  assign patrol_done = done && entry_tag[done_index][6];

  isernia_clock_gate patrol_gate (
    .clock       (clock),
    .enable      (patrol_done),
    .test_enable (scan_enable),
    .gated_clock (patrol_clock)
  );

  always_ff @(posedge clock) begin
    if (reset) begin
      slow_return_valid <= 1'b0;
    end else begin
      slow_return_valid <= patrol_done;
    end
  end

  always_ff @(posedge patrol_clock) begin
    slow_return_slot   <= entry_tag[done_index][5:0];
    slow_return_failed <= failed;
    slow_return_data   <= merged_data;
  end

  // Find devices with two corrected symbols
  always_comb begin
    corrected_devices = '0;
    for (int device = 0; device < 10; device++) begin
      for (int codeword = 0; codeword < 2; codeword++) begin
        for (int first = 0; first < 4; first++) begin
          for (int second = 0; second < 4; second++) begin
            if ((second > first) &&
                (solver_error_values[codeword][8*(39-4*device-first) +: 8] != '0) &&
                (solver_error_values[codeword][8*(39-4*device-second) +: 8] != '0)) begin
              corrected_devices[device] = 1'b1;
            end
          end
        end
      end
    end
  end

  // Report learning events
  // Only corrected lines with a live context and no mark count, so an extra error on a
  // marked rank never teaches a second device.
  always_ff @(posedge clock) begin
    if (reset) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= done && !failed && entry_live[done_index] && !entry_mark_valid[done_index];
    end
  end

  always_ff @(posedge clock) begin
    if (done) begin
      {event_sub, event_rank, event_bank, event_region} <= entry_context[done_index];
      event_devices <= corrected_devices;
    end
  end

endmodule
