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

  logic         candidate_valid;
  logic [5:0]   candidate_tag;
  logic [2:0]   candidate_status;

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

  // Find lowest pending tag
  always_comb begin
    pending_tag = '0;
    for (int tag = 63; tag >= 0; tag--) begin
      if (pending[tag]) begin
        pending_tag = 6'(tag);
      end
    end
  end

  assign pending_any = |pending;

  // Pick this cycle's line
  assign candidate_valid  = line_valid || pending_any;
  assign candidate_tag    = line_valid ? line_tag : pending_tag;
  assign candidate_status = line_valid ? line_status : 3'd4;

  // Decide where the line goes
  assign credit_available = (credits != '0) || credit;
  assign queue_empty      = queue_count == '0;
  assign send_head        = !queue_empty && credit_available;
  assign send_direct      = queue_empty && credit_available && candidate_valid;
  assign queue_room       = (queue_count != 3'(DEPTH)) || send_head;
  assign push             = candidate_valid && !send_direct && queue_room;
  assign take_pending     = !line_valid && pending_any && (send_direct || push);
  assign drop             = line_valid && !send_direct && !queue_room;

  // Track credits
  assign credit_sum = (CREDIT_WIDTH + 1)'(credits) + (CREDIT_WIDTH + 1)'(credit) - (CREDIT_WIDTH + 1)'(send_head || send_direct);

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
        queue_blank[entry]  <= !line_valid;
      end
    end

    assign head_select[entry] = send_head && (queue_head == 2'(entry)) && !queue_blank[entry];
  end

  // Load output register
  // A pending retry carries no data, so the data select leaves its cl_data all zero.
  assign output_tag    = send_head ? queue_tag[queue_head] : candidate_tag;
  assign output_status = send_head ? queue_status[queue_head] : candidate_status;
  assign direct_select = !send_head && line_valid;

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
      cl_valid <= send_head || send_direct;
    end
  end

  always_ff @(posedge clock) begin
    if (send_head || send_direct) begin
      cl_tag[5:0] <= output_tag;
      cl_status   <= output_status;
    end
  end

  for (genvar half = 0; half < 2; half++) begin : output_half
    isernia_clock_gate gate (
      .clock       (clock),
      .enable      (send_head || send_direct),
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
