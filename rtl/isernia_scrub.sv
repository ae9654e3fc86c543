// Patrol and scrub queue

module isernia_scrub (
  input  logic         clock,
  input  logic         reset,
  input  logic         scan_enable,

  input  logic         patrol_enable,
  input  logic [15:0]  patrol_interval,

  output logic         pr_valid,
  output logic [5:0]   pr_tag,
  output logic         pr_sub,
  output logic [1:0]   pr_rank,
  output logic [4:0]   pr_bank,
  output logic [17:0]  pr_row,
  output logic [6:0]   pr_col,
  input  logic         pr_ready,

  output logic         sw_valid,
  output logic [5:0]   sw_tag,
  output logic         sw_sub,
  output logic [1:0]   sw_rank,
  output logic [4:0]   sw_bank,
  output logic [17:0]  sw_row,
  output logic [6:0]   sw_col,
  output logic [511:0] sw_data,
  input  logic         sw_ready,

  output logic [63:0]  slot_waiting,

  input  logic         fast_return_valid,
  input  logic [5:0]   fast_return_slot,
  input  logic [2:0]   fast_return_status,

  input  logic         slow_return_valid,
  input  logic [5:0]   slow_return_slot,
  input  logic [2:0]   slow_return_status,
  input  logic [511:0] slow_return_data,

  output logic         log_valid,
  output logic [30:0]  log_address
);

  typedef enum logic [2:0] {
    FREE,
    ISSUE,
    WAITING,
    READY,
    FAILED
  } slot_state_t;

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    OFFER,
    CHECK
  } handshake_state_t;

  slot_state_t [63:0] slot_state;  // packed, so that synthesis keeps its registers by name
  handshake_state_t issue_state;
  // Keep the binary encoding, so that the netlist's state registers are the RTL's.
  (* fsm_encoding = "none" *) handshake_state_t drain_state;

  logic [63:0] slot_free;
  logic [63:0] slot_issue;
  logic [63:0] slot_drain;

  for (genvar slot = 0; slot < 64; slot++) begin : slot_vector
    assign slot_free[slot]    = slot_state[slot] == FREE;
    assign slot_issue[slot]   = slot_state[slot] == ISSUE;
    assign slot_waiting[slot] = slot_state[slot] == WAITING;
    assign slot_drain[slot]   = slot_state[slot] == READY || slot_state[slot] == FAILED;
  end

  // Pick slots
  // Requests and drains go round robin from the slot last taken. A lowest-first pick would let a
  // low slot that is freed and allocated again win every turn.

  logic [5:0]  free_slot;
  logic [5:0]  issue_slot;
  logic [5:0]  drain_slot;
  logic        issue_slot_valid;
  logic        drain_slot_valid;
  logic        drain_slot_ready;
  logic [5:0]  issue_held_slot;
  logic [5:0]  drain_held_slot;
  logic [63:0] issue_candidates;
  logic [63:0] drain_candidates;
  logic [63:0] slot_ready;
  logic [5:0]  issue_next;
  logic [5:0]  drain_next;

  function automatic logic [5:0] lowest_slot(input logic [63:0] slots);
    lowest_slot = '0;
    for (int slot = 63; slot >= 0; slot--) begin
      if (slots[slot]) begin
        lowest_slot = 6'(slot);
      end
    end
  endfunction

  function automatic logic [5:0] next_slot(input logic [63:0] slots, input logic [5:0] last);
    logic [63:0] above;
    for (int slot = 0; slot < 64; slot++) begin
      above[slot] = slots[slot] && 6'(slot) > last;
    end
    next_slot = (|above) ? lowest_slot(above) : lowest_slot(slots);
  endfunction

  assign free_slot = lowest_slot(slot_free);

  // Register the request and drain picks
  // The picks are made a cycle ahead to keep them off the macro enable and address paths. A slot
  // leaves the request or drain set only while its handshake holds it, so the held slot is left
  // out until the handshake ends and a registered pick is never stale. A newly waiting slot can
  // be seen a cycle late.
  for (genvar slot = 0; slot < 64; slot++) begin : slot_candidate
    assign issue_candidates[slot] = slot_issue[slot] && !(issue_state != IDLE && issue_held_slot == slot);
    assign drain_candidates[slot] = slot_drain[slot] && !(drain_state != IDLE && drain_held_slot == slot);
    assign slot_ready[slot]       = slot_state[slot] == READY;
  end

  assign issue_next = next_slot(issue_candidates, issue_held_slot);
  assign drain_next = next_slot(drain_candidates, drain_held_slot);

  always_ff @(posedge clock) begin
    if (reset) begin
      issue_slot_valid <= 1'b0;
      drain_slot_valid <= 1'b0;
    end else begin
      issue_slot_valid <= |issue_candidates;
      drain_slot_valid <= |drain_candidates;
    end
    issue_slot       <= issue_next;
    drain_slot       <= drain_next;
    drain_slot_ready <= slot_ready[drain_next];
  end

  // Patrol interval and address generator, column fastest, then bank, rank, subchannel and row

  logic [15:0] timer;
  logic [32:0] patrol_address;
  logic        allocate;

  assign allocate = patrol_enable && ({1'b0, timer} + 17'd1 >= {1'b0, patrol_interval}) && (|slot_free);

  always_ff @(posedge clock) begin
    if (reset) begin
      timer          <= '0;
      patrol_address <= '0;
    end else if (allocate) begin
      timer          <= '0;
      patrol_address <= patrol_address + 33'd1;
    end else if (timer != 16'hFFFF) begin
      timer <= timer + 16'd1;
    end
  end

  // Address macros, written once per allocation

  logic             issue_read;
  logic             drain_read;
  logic             data_write;
  logic [5:0]       address_slot;

  // The upper macro bits are written as zero and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [27:0]      address_low;
  logic [27:0]      address_high;
  /* verilator lint_on UNUSEDSIGNAL */

  // Give a corrected return the data macros ahead of the drain, because returns cannot be stalled
  // The drain gives way to every corrected return, waiting or not, to keep the slot lookup off
  // the macro enable and address paths. The address selects need no enable, because a macro
  // that is not enabled ignores its address.
  logic return_corrected;

  assign return_corrected = slow_return_valid && slow_return_status == 3'd2;
  assign data_write       = return_corrected && slot_waiting[slow_return_slot];
  assign issue_read       = !allocate && issue_state == IDLE && issue_slot_valid;
  assign drain_read       = !allocate && !issue_read && !return_corrected && drain_state == IDLE && drain_slot_valid;

  always_comb begin
    address_slot = drain_slot;
    if (allocate) begin
      address_slot = free_slot;
    end else if (issue_state == IDLE && issue_slot_valid) begin
      address_slot = issue_slot;
    end
  end

  isernia_sram_64x28 address_low_macro (
    .clock        (clock),
    .chip_enable  ((allocate || issue_read || drain_read) && !reset),
    .write_enable (allocate),
    .address      (address_slot),
    .write_data   ({13'd0, patrol_address[14:0]}),
    .read_data    (address_low)
  );

  isernia_sram_64x28 address_high_macro (
    .clock        (clock),
    .chip_enable  ((allocate || issue_read || drain_read) && !reset),
    .write_enable (allocate),
    .address      (address_slot),
    .write_data   ({10'd0, patrol_address[32:15]}),
    .read_data    (address_high)
  );

  // Unpack the stored address

  logic        stored_sub;
  logic [1:0]  stored_rank;
  logic [4:0]  stored_bank;
  logic [17:0] stored_row;
  logic [6:0]  stored_col;

  assign stored_row  = address_high[17:0];
  assign stored_sub  = address_low[14];
  assign stored_rank = address_low[13:12];
  assign stored_bank = address_low[11:7];
  assign stored_col  = address_low[6:0];

  // Data macros, written by a corrected return and read by the drain

  logic [511:0] stored_data;
  logic         drain_data_read;

  assign drain_data_read = drain_read && drain_slot_ready;

  isernia_sram_64x256 data_low_macro (
    .clock        (clock),
    .chip_enable  ((data_write || drain_data_read) && !reset),
    .write_enable (data_write),
    .address      (return_corrected ? slow_return_slot : drain_slot),
    .write_data   (slow_return_data[255:0]),
    .read_data    (stored_data[255:0])
  );

  isernia_sram_64x256 data_high_macro (
    .clock        (clock),
    .chip_enable  ((data_write || drain_data_read) && !reset),
    .write_enable (data_write),
    .address      (return_corrected ? slow_return_slot : drain_slot),
    .write_data   (slow_return_data[511:256]),
    .read_data    (stored_data[511:256])
  );

  // Patrol read requests

  // Offer each request for one cycle, then learn from the captured pr_ready of that cycle whether
  // it was taken. Holding pr_valid instead would repeat a taken request, because the block sees
  // pr_ready one cycle late.
  logic       issue_taken;
  logic       request_clock;

  assign issue_taken = issue_state == CHECK && pr_ready;

  always_ff @(posedge clock) begin
    if (reset) begin
      issue_state     <= IDLE;
      pr_valid        <= 1'b0;
      issue_held_slot <= 6'd63;
    end else begin
      if (issue_read) begin
        issue_held_slot <= issue_slot;
      end
      case (issue_state)
        IDLE: begin
          if (issue_read) begin
            issue_state <= LOAD;
          end
        end
        LOAD: begin
          issue_state <= OFFER;
          pr_valid    <= 1'b1;
        end
        OFFER: begin
          issue_state <= CHECK;
          pr_valid    <= 1'b0;
        end
        default: begin
          if (pr_ready) begin
            issue_state <= IDLE;
          end else begin
            issue_state <= OFFER;
            pr_valid    <= 1'b1;
          end
        end
      endcase
    end
  end

  isernia_clock_gate request_gate (
    .clock       (clock),
    .enable      (reset || issue_state == LOAD),
    .test_enable (scan_enable),
    .gated_clock (request_clock)
  );

  always_ff @(posedge request_clock) begin
    if (reset) begin
      {pr_tag, pr_sub, pr_rank, pr_bank, pr_row, pr_col} <= '0;
    end else begin
      {pr_tag, pr_sub, pr_rank, pr_bank, pr_row, pr_col} <= {issue_held_slot, stored_sub, stored_rank, stored_bank, stored_row, stored_col};
    end
  end

  // Scrub writes and the uncorrectable log

  logic       drain_failed;
  logic       drain_taken;
  logic       write_clock;
  logic       write_load;

  assign drain_taken = drain_state == CHECK && sw_ready;
  assign write_load  = drain_state == LOAD && !drain_failed;
  assign log_valid   = drain_state == LOAD && drain_failed;
  assign log_address = {stored_sub, stored_rank, stored_bank, stored_row, stored_col[6:2]};

  always_ff @(posedge clock) begin
    if (reset) begin
      drain_state     <= IDLE;
      sw_valid        <= 1'b0;
      drain_held_slot <= 6'd63;
    end else begin
      if (drain_read) begin
        drain_held_slot <= drain_slot;
      end
      case (drain_state)
        IDLE: begin
          if (drain_read) begin
            drain_state <= LOAD;
          end
        end
        LOAD: begin
          if (drain_failed) begin
            drain_state <= IDLE;
          end else begin
            drain_state <= OFFER;
            sw_valid    <= 1'b1;
          end
        end
        OFFER: begin
          drain_state <= CHECK;
          sw_valid    <= 1'b0;
        end
        default: begin
          if (sw_ready) begin
            drain_state <= IDLE;
          end else begin
            drain_state <= OFFER;
            sw_valid    <= 1'b1;
          end
        end
      endcase
    end
    if (drain_read) begin
      drain_failed <= !drain_slot_ready;
    end
  end

  isernia_clock_gate write_gate (
    .clock       (clock),
    .enable      (reset || write_load),
    .test_enable (scan_enable),
    .gated_clock (write_clock)
  );

  always_ff @(posedge write_clock) begin
    if (reset) begin
      {sw_tag, sw_sub, sw_rank, sw_bank, sw_row, sw_col} <= '0;
    end else begin
      {sw_tag, sw_sub, sw_rank, sw_bank, sw_row, sw_col} <= {drain_held_slot, stored_sub, stored_rank, stored_bank, stored_row, stored_col};
    end
  end

  always_ff @(posedge write_clock) begin
    sw_data <= stored_data;
  end

  // Slot states

  for (genvar slot = 0; slot < 64; slot++) begin : slot_update
    always_ff @(posedge clock) begin
      if (reset) begin
        slot_state[slot] <= FREE;
      end else if (allocate && free_slot == slot) begin
        slot_state[slot] <= ISSUE;
      end else if (issue_taken && issue_held_slot == slot) begin
        slot_state[slot] <= WAITING;
      end else if (fast_return_valid && fast_return_slot == slot && slot_waiting[slot] && fast_return_status == 3'd4) begin
        slot_state[slot] <= ISSUE;
      end else if (fast_return_valid && fast_return_slot == slot && slot_waiting[slot]) begin
        slot_state[slot] <= FREE;
      end else if (slow_return_valid && slow_return_slot == slot && slot_waiting[slot] && slow_return_status == 3'd2) begin
        slot_state[slot] <= READY;
      end else if (slow_return_valid && slow_return_slot == slot && slot_waiting[slot]) begin
        slot_state[slot] <= FAILED;
      end else if ((drain_taken || log_valid) && drain_held_slot == slot) begin
        slot_state[slot] <= FREE;
      end
    end
  end

endmodule
