// Error counters and mark learning

module isernia_learning (
  input  logic        clock,
  input  logic        reset,
  input  logic        scan_enable,

  input  logic        learning_enable,
  input  logic [5:0]  threshold,

  input  logic        table_init_done,

  input  logic        event_valid,
  input  logic        event_sub,
  input  logic [1:0]  event_rank,
  input  logic [4:0]  event_bank,
  input  logic [2:0]  event_region,
  input  logic [9:0]  event_devices,

  output logic        mark_write_valid,
  output logic        mark_write_sub,
  output logic [1:0]  mark_write_rank,
  output logic [4:0]  mark_write_bank,
  output logic [2:0]  mark_write_region,
  output logic [3:0]  mark_write_device,
  input  logic        mark_write_ready,

  input  logic        counter_request,
  input  logic        counter_write,
  input  logic        counter_sub,
  input  logic [7:0]  counter_index,
  input  logic [31:0] counter_wdata,
  output logic        counter_done,
  output logic [31:0] counter_rdata,

  output logic        init_done
);

  typedef struct packed {
    logic       sub;
    logic [1:0] rank;
    logic [4:0] bank;
    logic [2:0] region;
    logic [9:0] devices;
  } event_t;

  typedef enum logic [1:0] {
    IDLE,
    MERGE,
    MARK
  } state_t;

  // Init sweep

  logic       sweep_active;
  logic [6:0] sweep_index;

  always_ff @(posedge clock) begin
    if (reset) begin
      sweep_active <= 1'b1;
      sweep_index  <= '0;
      init_done    <= 1'b0;
    end else if (sweep_active) begin
      sweep_index <= sweep_index + 7'd1;
      if (sweep_index == 7'h7F) begin
        sweep_active <= 1'b0;
        init_done    <= 1'b1;
      end
    end
  end

  // Event buffer

  state_t state;
  logic   register_merge;
  logic   buffer_valid;
  event_t buffer;
  logic   event_accept;
  logic   event_start;
  logic   buffer_clock;

  // Take only events with a flagged device, after both the counter and the mark table sweeps, and
  // drop one that finds the buffer full. The mark table sweep is the longer one.
  assign event_accept = event_valid && learning_enable && init_done && table_init_done && (|event_devices)
                        && (!buffer_valid || event_start);
  assign event_start  = buffer_valid && state == IDLE && !sweep_active && !register_merge;

  always_ff @(posedge clock) begin
    if (reset) begin
      buffer_valid <= 1'b0;
    end else if (event_accept) begin
      buffer_valid <= 1'b1;
    end else if (event_start) begin
      buffer_valid <= 1'b0;
    end
  end

  isernia_clock_gate buffer_gate (
    .clock       (clock),
    .enable      (event_accept),
    .test_enable (scan_enable),
    .gated_clock (buffer_clock)
  );

  always_ff @(posedge buffer_clock) begin
    buffer <= {event_sub, event_rank, event_bank, event_region, event_devices};
  end

  // Counter ports

  logic        register_start;
  logic        working_sub;
  event_t      working;
  logic [63:0] read_word [2];
  logic [63:0] counter_word;
  logic [63:0] event_word;
  logic [63:0] register_word;
  logic        mark_found;
  logic [3:0]  mark_device;

  assign counter_word = read_word[working_sub];

  // Start a register access only when no event read-merge-write wants the port
  assign register_start = counter_request && !register_merge && !sweep_active && !event_start && state != MERGE;

  for (genvar sub = 0; sub < 2; sub++) begin : subchannel
    logic        port_enable;
    logic        port_write;
    logic [6:0]  port_address;
    logic [63:0] port_write_data;

    always_comb begin
      port_enable     = 1'b0;
      port_write      = 1'b0;
      port_address    = {buffer.rank, buffer.bank};
      port_write_data = event_word;
      if (sweep_active) begin
        port_enable     = 1'b1;
        port_write      = 1'b1;
        port_address    = sweep_index;
        port_write_data = '0;
      end else if (state == MERGE && working_sub == sub) begin
        port_enable  = 1'b1;
        port_write   = 1'b1;
        port_address = {working.rank, working.bank};
      end else if (register_merge && counter_sub == sub) begin
        port_enable     = counter_write;
        port_write      = 1'b1;
        port_address    = counter_index[7:1];
        port_write_data = register_word;
      end else if (event_start && buffer.sub == sub) begin
        port_enable = 1'b1;
      end else if (register_start && counter_sub == sub) begin
        port_enable  = 1'b1;
        port_address = counter_index[7:1];
      end
    end

    isernia_sram_128x64 counter_table (
      .clock        (clock),
      .chip_enable  (port_enable && !reset),
      .write_enable (port_write),
      .address      (port_address),
      .write_data   (port_write_data),
      .read_data    (read_word[sub])
    );
  end

  // Threshold compare

  // Compare the old count with threshold - 1 so that the compare runs beside the increment, and
  // the merge fits between the macro output and its write data in one cycle.
  logic [5:0] threshold_less_one;
  logic [9:0] reached;

  assign threshold_less_one = threshold - 6'd1;

  always_comb begin
    logic [5:0] count;
    logic [9:0] flagged;
    flagged = working.devices;
    for (int device = 0; device < 10; device++) begin
      count           = counter_word[6*device +: 6];
      reached[device] = flagged[device] && threshold != 6'd0 && count >= threshold_less_one;
    end
  end

  // Count the flagged devices and clear the lowest one that reached the threshold
  always_comb begin
    logic [5:0] count;
    logic [9:0] flagged;
    flagged     = working.devices;
    event_word  = '0;
    mark_found  = |reached;
    mark_device = '0;
    for (int device = 9; device >= 0; device--) begin
      if (reached[device]) begin
        mark_device = 4'(device);
      end
    end
    for (int device = 0; device < 10; device++) begin
      count = counter_word[6*device +: 6];
      if (flagged[device] && count != 6'd63) begin
        count = count + 6'd1;
      end
      if (mark_device == 4'(device) && mark_found) begin
        count = '0;
      end
      event_word[6*device +: 6] = count;
    end
  end

  // Run the event read-merge-write and the mark request

  logic working_clock;

  isernia_clock_gate working_gate (
    .clock       (clock),
    .enable      (event_start),
    .test_enable (scan_enable),
    .gated_clock (working_clock)
  );

  always_ff @(posedge working_clock) begin
    working <= buffer;
  end

  assign working_sub = working.sub;

  always_ff @(posedge clock) begin
    if (reset) begin
      state            <= IDLE;
      mark_write_valid <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (event_start) begin
            state <= MERGE;
          end
        end
        MERGE: begin
          if (mark_found) begin
            state            <= MARK;
            mark_write_valid <= 1'b1;
          end else begin
            state <= IDLE;
          end
        end
        default: begin
          if (mark_write_ready) begin
            state            <= IDLE;
            mark_write_valid <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clock) begin
    if (state == MERGE) begin
      mark_write_device <= mark_device;
    end
  end

  assign mark_write_sub    = working.sub;
  assign mark_write_rank   = working.rank;
  assign mark_write_bank   = working.bank;
  assign mark_write_region = working.region;

  // Register access, a read and then a merged write of one half

  always_ff @(posedge clock) begin
    if (reset) begin
      register_merge <= 1'b0;
    end else begin
      register_merge <= register_start;
    end
  end

  assign register_word = counter_index[0]
                       ? {4'b0000, counter_wdata[27:0], read_word[counter_sub][31:0]}
                       : {read_word[counter_sub][63:32], counter_wdata};

  assign counter_done  = register_merge;
  assign counter_rdata = counter_index[0] ? read_word[counter_sub][63:32] : read_word[counter_sub][31:0];

endmodule
