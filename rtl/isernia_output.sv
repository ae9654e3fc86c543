// Output queue and credits

module isernia_output #(
  parameter int MESH_CREDITS = 8
) (
  input  logic         clock,
  input  logic         reset,
  input  logic         scan_enable,
  input  logic         line_valid,
  input  logic [5:0]   line_tag,
  input  logic [2:0]   line_status,
  input  logic [511:0] line_data,
  input  logic         line_retry_valid,
  input  logic [5:0]   line_retry_tag,
  input  logic         credit,
  output logic         extra_credit,
  output logic         cl_valid,
  output logic [6:0]   cl_tag,
  output logic [2:0]   cl_status,
  output logic [511:0] cl_data
);

  localparam int DEPTH = 4;
  localparam int CREDIT_WIDTH = $clog2(MESH_CREDITS + 1);

  logic [CREDIT_WIDTH-1:0] credits;
  logic                    credit_available;
  logic [CREDIT_WIDTH:0]   credit_sum;

  // Packed, so that synthesis keeps each entry's registers by name instead of building a memory
  logic [DEPTH-1:0][5:0] queue_tag;
  logic [DEPTH-1:0][2:0] queue_status;
  logic [DEPTH-1:0]      queue_blank;
  logic [511:0] queue_data [DEPTH];
  logic [1:0]   queue_head;
  logic [1:0]   queue_tail;
  logic [2:0]   queue_count;
  logic         queue_empty;
  logic         queue_room;
  logic [DEPTH-1:0] queue_write;
  logic [DEPTH-1:0] head_select;

  logic [63:0]  pending;
  logic         pending_any;
  logic [5:0]   pending_tag;
  logic [5:0]   pending_last;
  logic [3:0]   pending_wait;
  logic         pending_due;

  logic         candidate_valid;
  logic [5:0]   candidate_tag;
  logic [2:0]   candidate_status;

  logic         line_first;
  logic         force_pending;
  logic         send_pending;
  logic         swap;
  logic         send_head;
  logic         send_direct;
  logic         push;
  logic         take_pending;
  logic         drop;

  logic [5:0]   output_tag;
  logic [2:0]   output_status;
  logic [511:0] output_data;
  logic         direct_select;
  logic [1:0]   output_gated_clock;

  // Pick the next pending tag round robin
  function automatic logic [5:0] lowest_tag(input logic [63:0] tags);
    lowest_tag = '0;
    for (int tag = 63; tag >= 0; tag--) begin
      if (tags[tag]) begin
        lowest_tag = 6'(tag);
      end
    end
  endfunction

  always_comb begin
    logic [63:0] above;
    for (int tag = 0; tag < 64; tag++) begin
      above[tag] = pending[tag] && 6'(tag) > pending_last;
    end
    pending_tag = (|above) ? lowest_tag(above) : lowest_tag(pending);
  end

  assign pending_any = |pending;
  assign pending_due = pending_wait == 4'd15;

  // Force a pending tag out after 16 cycles with a credit
  // The tag leaves ahead of R4's line, which enters the queue. With the queue full, the tag enters
  // the queue instead and the line's tag becomes pending, because lines at every edge leave no
  // cycle without a line.
  assign credit_available = (credits != '0) || credit;
  assign queue_empty      = queue_count == '0;
  assign force_pending    = pending_any && pending_due && line_valid && credit_available;
  assign send_pending     = force_pending && (queue_count != 3'(DEPTH));
  assign swap             = force_pending && (queue_count == 3'(DEPTH));

  // Pick this cycle's line
  assign line_first       = line_valid && !swap;
  assign candidate_valid  = line_valid || pending_any;
  assign candidate_tag    = line_first ? line_tag : pending_tag;
  assign candidate_status = line_first ? line_status : 3'd4;

  // Decide where the line goes
  assign send_head    = !queue_empty && credit_available && !send_pending;
  assign send_direct  = queue_empty && credit_available && candidate_valid && !send_pending;
  assign queue_room   = (queue_count != 3'(DEPTH)) || send_head;
  assign push         = send_pending || (candidate_valid && !send_direct && queue_room);
  assign take_pending = send_pending || (!line_first && pending_any && (send_direct || push));
  assign drop         = line_valid && (swap || (!send_direct && !send_pending && !queue_room));

  // Track credits
  assign credit_sum = (CREDIT_WIDTH + 1)'(credits) + (CREDIT_WIDTH + 1)'(credit) - (CREDIT_WIDTH + 1)'(send_head || send_direct || send_pending);

  always_ff @(posedge clock) begin
    if (reset) begin
      credits      <= CREDIT_WIDTH'(MESH_CREDITS);
      extra_credit <= 1'b0;
    end else if (credit_sum > (CREDIT_WIDTH + 1)'(MESH_CREDITS)) begin
      credits      <= CREDIT_WIDTH'(MESH_CREDITS);
      extra_credit <= 1'b1;
    end else begin
      credits      <= credit_sum[CREDIT_WIDTH-1:0];
      extra_credit <= 1'b0;
    end
  end

  // Update pending map
  always_ff @(posedge clock) begin
    if (reset) begin
      pending <= '0;
    end else begin
      if (take_pending) begin
        pending[pending_tag] <= 1'b0;
      end
      if (drop) begin
        pending[line_tag] <= 1'b1;
      end
      if (line_retry_valid) begin
        pending[line_retry_tag] <= 1'b1;
      end
    end
  end

  // Track the last pending tag and the wait for the next
  always_ff @(posedge clock) begin
    if (reset) begin
      pending_last <= 6'd63;
    end else if (take_pending) begin
      pending_last <= pending_tag;
    end
  end

  always_ff @(posedge clock) begin
    if (reset || !pending_any || take_pending) begin
      pending_wait <= '0;
    end else if (credit_available && !pending_due) begin
      pending_wait <= pending_wait + 4'd1;
    end
  end

  // Move queue pointers
  always_ff @(posedge clock) begin
    if (reset) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (send_head) begin
        queue_head <= queue_head + 2'd1;
      end
      if (push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      queue_count <= queue_count + 3'(push) - 3'(send_head);
    end
  end

  // Write queue entries
  for (genvar entry = 0; entry < DEPTH; entry++) begin : queue_entry
    logic [1:0] gated_clock;

    assign queue_write[entry] = push && (queue_tail == 2'(entry));

    for (genvar half = 0; half < 2; half++) begin : data_half
      isernia_clock_gate gate (
        .clock       (clock),
        .enable      (queue_write[entry]),
        .test_enable (scan_enable),
        .gated_clock (gated_clock[half])
      );

      logic [255:0] data_word;

      always_ff @(posedge gated_clock[half]) begin
        data_word <= line_data[256*half +: 256];
      end

      assign queue_data[entry][256*half +: 256] = data_word;
    end

    always_ff @(posedge clock) begin
      if (queue_write[entry]) begin
        queue_tag[entry]    <= candidate_tag;
        queue_status[entry] <= candidate_status;
        queue_blank[entry]  <= !line_first;
      end
    end

    assign head_select[entry] = send_head && (queue_head == 2'(entry)) && !queue_blank[entry];
  end

  // Load output register
  // A pending retry carries no data, so the data select leaves its cl_data all zero.
  always_comb begin
    if (send_pending) begin
      output_tag    = pending_tag;
      output_status = 3'd4;
    end else if (send_head) begin
      output_tag    = queue_tag[queue_head];
      output_status = queue_status[queue_head];
    end else begin
      output_tag    = candidate_tag;
      output_status = candidate_status;
    end
  end

  assign direct_select = !send_head && !send_pending && line_valid;

  always_comb begin
    output_data = line_data & {512{direct_select}};
    for (int entry = 0; entry < DEPTH; entry++) begin
      output_data = output_data | (queue_data[entry] & {512{head_select[entry]}});
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      cl_valid <= 1'b0;
    end else begin
      cl_valid <= send_head || send_direct || send_pending;
    end
  end

  always_ff @(posedge clock) begin
    if (send_head || send_direct || send_pending) begin
      cl_tag[5:0] <= output_tag;
      cl_status   <= output_status;
    end
  end

  for (genvar half = 0; half < 2; half++) begin : output_half
    isernia_clock_gate gate (
      .clock       (clock),
      .enable      (send_head || send_direct || send_pending),
      .test_enable (scan_enable),
      .gated_clock (output_gated_clock[half])
    );

    logic [255:0] data_word;

    always_ff @(posedge output_gated_clock[half]) begin
      data_word <= output_data[256*half +: 256];
    end

    assign cl_data[256*half +: 256] = data_word;
  end

  // Demand tags only reach cl_*, so the top tag bit never leaves 0.
  assign cl_tag[6] = 1'b0;

endmodule
