// Data ranks and route decision

module isernia_datapath (
  input  logic         clock,
  input  logic         reset,
  input  logic         scan_enable,

  input  logic         capture_valid,
  input  logic [6:0]   capture_tag,
  input  logic [511:0] capture_lanes,
  input  logic [63:0]  slot_waiting,

  input  logic         context_live,
  input  logic         context_mark_valid,
  input  logic [3:0]   context_mark_device,
  input  logic         context_sub,
  input  logic [1:0]   context_rank,
  input  logic [4:0]   context_bank,
  input  logic [2:0]   context_region,
  output logic         line_valid_r1,
  output logic         line_valid_r2,

  input  logic [127:0] syndromes,
  input  logic [1:0]   syndrome_zero,
  input  logic [1:0]   remainder_zero,
  input  logic [63:0]  erasure_values,

  input  logic         divert_ready,
  output logic         divert_valid,
  output logic [6:0]   divert_tag,
  output logic [511:0] divert_data,
  output logic [127:0] divert_syndromes,
  output logic         divert_live,
  output logic         divert_mark_valid,
  output logic [3:0]   divert_mark_device,
  output logic         divert_sub,
  output logic [1:0]   divert_rank,
  output logic [4:0]   divert_bank,
  output logic [2:0]   divert_region,

  input  logic         result_valid,
  input  logic [5:0]   result_tag,
  input  logic [2:0]   result_status,
  input  logic [511:0] result_data,
  output logic         result_take,

  output logic         line_retry_valid,
  output logic [5:0]   line_retry_tag,

  output logic         line_valid,
  output logic [5:0]   line_tag,
  output logic [2:0]   line_status,
  output logic [511:0] line_data,

  output logic         fast_return_valid,
  output logic [5:0]   fast_return_slot,
  output logic [2:0]   fast_return_status
);

  logic         r1_valid;
  logic [6:0]   r1_tag;
  logic [511:0] r1_data;

  logic         r2_valid;
  logic [6:0]   r2_tag;
  logic [511:0] r2_data;
  logic         r2_live;
  logic         r2_mark_valid;
  logic [3:0]   r2_mark_device;
  logic [10:0]  r2_context;

  logic         r3_valid;
  logic [6:0]   r3_tag;
  logic [511:0] r3_data;
  logic         r3_live;
  logic         r3_mark_valid;
  logic [3:0]   r3_mark_device;
  logic [10:0]  r3_context;
  logic [127:0] r3_syndromes;
  logic         r3_clean;

  logic         erased;
  logic         need_iterative;
  logic         full_rate;
  logic         demand;
  logic         line_load;
  logic [2:0]   full_rate_status;
  logic [7:0]   device_select;
  logic [511:0] correction;
  logic [511:0] corrected_data;

  logic [1:0]   r1_gated_clock;
  logic [1:0]   r2_gated_clock;
  logic [1:0]   r3_gated_clock;
  logic [1:0]   r4_gated_clock;

  // Rank R1
  // A patrol return for a slot that is not waiting is dropped here, as if it never arrived.
  always_ff @(posedge clock) begin
    if (reset) begin
      r1_valid <= 1'b0;
    end else begin
      r1_valid <= capture_valid && (!capture_tag[6] || slot_waiting[capture_tag[5:0]]);
    end
  end

  always_ff @(posedge clock) begin
    if (capture_valid) begin
      r1_tag <= capture_tag;
    end
  end

  // Rank R2
  always_ff @(posedge clock) begin
    if (reset) begin
      r2_valid <= 1'b0;
    end else begin
      r2_valid <= r1_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (r1_valid) begin
      r2_tag         <= r1_tag;
      r2_live        <= context_live;
      r2_mark_valid  <= context_mark_valid;
      r2_mark_device <= context_mark_device;
      r2_context     <= {context_sub, context_rank, context_bank, context_region};
    end
  end

  // Rank R3
  always_ff @(posedge clock) begin
    if (reset) begin
      r3_valid <= 1'b0;
    end else begin
      r3_valid <= r2_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (r2_valid) begin
      r3_tag         <= r2_tag;
      r3_live        <= r2_live;
      r3_mark_valid  <= r2_mark_valid;
      r3_mark_device <= r2_mark_device;
      r3_context     <= r2_context;
      r3_clean       <= &syndrome_zero;
    end
  end

  // Gate data ranks per codeword
  for (genvar codeword = 0; codeword < 2; codeword++) begin : data_codeword
    isernia_clock_gate r1_gate (
      .clock       (clock),
      .enable      (capture_valid),
      .test_enable (scan_enable),
      .gated_clock (r1_gated_clock[codeword])
    );

    isernia_clock_gate r2_gate (
      .clock       (clock),
      .enable      (r1_valid),
      .test_enable (scan_enable),
      .gated_clock (r2_gated_clock[codeword])
    );

    isernia_clock_gate r3_gate (
      .clock       (clock),
      .enable      (r2_valid),
      .test_enable (scan_enable),
      .gated_clock (r3_gated_clock[codeword])
    );

    isernia_clock_gate r4_gate (
      .clock       (clock),
      .enable      (line_load),
      .test_enable (scan_enable),
      .gated_clock (r4_gated_clock[codeword])
    );

    logic [255:0] r1_half;
    logic [255:0] r2_half;
    logic [255:0] r3_half;
    logic [63:0]  r3_syndrome_half;
    logic [255:0] r4_half;

    always_ff @(posedge r1_gated_clock[codeword]) begin
      r1_half <= capture_lanes[256*codeword +: 256];
    end

    always_ff @(posedge r2_gated_clock[codeword]) begin
      r2_half <= r1_data[256*codeword +: 256];
    end

    always_ff @(posedge r3_gated_clock[codeword]) begin
      r3_half          <= r2_data[256*codeword +: 256];
      r3_syndrome_half <= syndromes[64*codeword +: 64];
    end

    // Result data is zero unless taken, so an OR merges it.
    always_ff @(posedge r4_gated_clock[codeword]) begin
      r4_half <= (corrected_data[256*codeword +: 256] & {256{!result_take}}) | result_data[256*codeword +: 256];
    end

    assign r1_data[256*codeword +: 256]    = r1_half;
    assign r2_data[256*codeword +: 256]    = r2_half;
    assign r3_data[256*codeword +: 256]    = r3_half;
    assign r3_syndromes[64*codeword +: 64] = r3_syndrome_half;
    assign line_data[256*codeword +: 256]  = r4_half;
  end

  // Classify the line at R3
  assign erased         = !r3_clean && r3_mark_valid && (&remainder_zero);
  assign need_iterative = r3_valid && !r3_clean && !erased;
  assign divert_valid   = need_iterative && divert_ready;
  assign full_rate      = r3_valid && !divert_valid;
  assign demand         = !r3_tag[6];

  always_comb begin
    if (r3_clean) begin
      full_rate_status = 3'd0;
    end else if (erased) begin
      full_rate_status = 3'd1;
    end else begin
      full_rate_status = 3'd4;
    end
  end

  // Correct the marked device's lanes
  // Erasure value k of codeword c covers beats 8c+2k and 8c+2k+1, four lanes in each.
  for (genvar device = 0; device < 8; device++) begin : select_device
    assign device_select[device] = erased && (r3_mark_device == 4'(device));
  end

  for (genvar beat = 0; beat < 16; beat++) begin : correct_beat
    for (genvar lane = 0; lane < 32; lane++) begin : correct_lane
      localparam int VALUE_BIT = 32 * (beat / 8) + 8 * ((beat % 8) / 2) + 4 * (beat % 2) + lane % 4;
      assign correction[32*beat+lane] = device_select[lane/4] && erasure_values[VALUE_BIT];
    end
  end

  assign corrected_data = r3_data ^ correction;

  // Fill a free output slot with a finished slow-path result
  // The slot is free unless a demand line stays on the full-rate path, so a divert always
  // frees it for the oldest finished result. A result that has waited 256 cycles takes the slot
  // anyway, and the demand line at R3 leaves later as a retry, to bound the wait under a stream
  // of returns at every edge. The peak workload's results wait up to about 160 cycles.
  logic [7:0] result_wait;
  logic       result_due;
  logic       displace;

  assign result_due  = result_wait == 8'd255;
  assign result_take = result_valid && (!(full_rate && demand) || result_due);
  assign displace    = result_take && full_rate && demand;
  assign line_load   = (full_rate && demand) || result_take;

  always_ff @(posedge clock) begin
    if (reset || !result_valid || result_take) begin
      result_wait <= '0;
    end else begin
      result_wait <= result_wait + 8'd1;
    end
  end

  // Hand a displaced line's tag to the retry map
  always_ff @(posedge clock) begin
    if (reset) begin
      line_retry_valid <= 1'b0;
    end else begin
      line_retry_valid <= displace;
    end
  end

  always_ff @(posedge clock) begin
    if (displace) begin
      line_retry_tag <= r3_tag[5:0];
    end
  end

  // Rank R4
  always_ff @(posedge clock) begin
    if (reset) begin
      line_valid <= 1'b0;
    end else begin
      line_valid <= line_load;
    end
  end

  always_ff @(posedge clock) begin
    if (result_take) begin
      line_tag    <= result_tag;
      line_status <= result_status;
    end else if (line_load) begin
      line_tag    <= r3_tag[5:0];
      line_status <= full_rate_status;
    end
  end

  // Return full-rate patrol lines to the scrub queue
  always_ff @(posedge clock) begin
    if (reset) begin
      fast_return_valid <= 1'b0;
    end else begin
      fast_return_valid <= full_rate && !demand;
    end
  end

  always_ff @(posedge clock) begin
    if (full_rate && !demand) begin
      fast_return_slot   <= r3_tag[5:0];
      fast_return_status <= full_rate_status;
    end
  end

  // Hand the line to the slow path
  assign divert_tag         = r3_tag;
  assign divert_data        = r3_data;
  assign divert_syndromes   = r3_syndromes;
  assign divert_live        = r3_live;
  assign divert_mark_valid  = r3_mark_valid;
  assign divert_mark_device = r3_mark_device;
  assign {divert_sub, divert_rank, divert_bank, divert_region} = r3_context;

  assign line_valid_r1 = r1_valid;
  assign line_valid_r2 = r2_valid;

endmodule
