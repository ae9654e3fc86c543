// Register file

module isernia_registers (
  input  logic        clock,
  input  logic        reset,
  input  logic        scan_enable,

  input  logic        access_valid,
  input  logic        access_write,
  input  logic [15:2] access_address,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic [31:0] access_rdata,

  input  logic [1:0]  retry_events,
  input  logic [1:0]  uncorrectable_events,
  input  logic [1:0]  corrected_events,
  input  logic [1:0]  erased_events,
  input  logic        extra_credit,
  input  logic        log_valid,
  input  logic [30:0] log_address,
  input  logic        init_done,

  output logic        patrol_enable,
  output logic        learning_enable,
  output logic [5:0]  threshold,
  output logic [15:0] patrol_interval,

  output logic        table_request,
  output logic        table_write,
  output logic        table_sub,
  output logic [7:0]  table_index,
  output logic [31:0] table_wdata,
  input  logic        table_done,
  input  logic [31:0] table_rdata,

  output logic        counter_request,
  output logic        counter_write,
  output logic        counter_sub,
  output logic [7:0]  counter_index,
  output logic [31:0] counter_wdata,
  input  logic        counter_done,
  input  logic [31:0] counter_rdata
);

  localparam logic [31:0] IDENTIFICATION = 32'h1EC0_0101;

  // Decode the access

  logic       select_table;
  logic       select_counter;
  logic       select_plain;
  logic [3:0] plain_index;
  logic       plain_write;

  assign select_table   = access_address[15:11] == 5'b00010;
  assign select_counter = access_address[15:11] == 5'b00100;
  assign select_plain   = access_address[15:6] == '0;
  assign plain_index    = access_address[5:2];
  assign plain_write    = access_valid && access_write && select_plain;

  logic write_control;
  logic write_threshold;
  logic write_interval;
  logic write_status;
  logic clear_retry;
  logic clear_uncorrectable;
  logic clear_corrected;
  logic clear_erased;

  assign write_control       = plain_write && plain_index == 4'd1;
  assign write_threshold     = plain_write && plain_index == 4'd2;
  assign write_interval      = plain_write && plain_index == 4'd3;
  assign write_status        = plain_write && plain_index == 4'd4;
  assign clear_retry         = plain_write && plain_index == 4'd5;
  assign clear_uncorrectable = plain_write && plain_index == 4'd6;
  assign clear_corrected     = plain_write && plain_index == 4'd7;
  assign clear_erased        = plain_write && plain_index == 4'd8;

  // Pass table and counter accesses on

  assign table_request = access_valid && select_table;
  assign table_write   = access_write;
  assign table_sub     = access_address[10];
  assign table_index   = access_address[9:2];
  assign table_wdata   = access_wdata;

  assign counter_request = access_valid && select_counter;
  assign counter_write   = access_write;
  assign counter_sub     = access_address[10];
  assign counter_index   = access_address[9:2];
  assign counter_wdata   = access_wdata;

  // Configuration

  logic config_clock;

  isernia_clock_gate config_gate (
    .clock       (clock),
    .enable      (reset || write_control || write_threshold || write_interval),
    .test_enable (scan_enable),
    .gated_clock (config_clock)
  );

  always_ff @(posedge config_clock) begin
    if (reset) begin
      patrol_enable   <= 1'b0;
      learning_enable <= 1'b1;
      threshold       <= 6'h10;
      patrol_interval <= 16'h0400;
    end else begin
      if (write_control) begin
        patrol_enable   <= access_wdata[0];
        learning_enable <= access_wdata[1];
      end
      if (write_threshold) begin
        threshold <= access_wdata[5:0];
      end
      if (write_interval) begin
        patrol_interval <= access_wdata[15:0];
      end
    end
  end

  // Sticky status bits, where a new event wins over a clear in the same cycle

  logic status_extra_credit;
  logic status_patrol_uncorrectable;

  always_ff @(posedge clock) begin
    if (reset) begin
      status_extra_credit         <= 1'b0;
      status_patrol_uncorrectable <= 1'b0;
    end else begin
      if (extra_credit) begin
        status_extra_credit <= 1'b1;
      end else if (write_status && access_wdata[1]) begin
        status_extra_credit <= 1'b0;
      end
      if (log_valid) begin
        status_patrol_uncorrectable <= 1'b1;
      end else if (write_status && access_wdata[2]) begin
        status_patrol_uncorrectable <= 1'b0;
      end
    end
  end

  // Patrol log
  // The log keeps the first uncorrectable patrol line: a line writes it only while the status bit
  // is clear, or when a write of 1 clears the bit in the same cycle. A clear re-arms the log.

  logic        log_clock;
  logic        log_armed;
  logic [31:0] patrol_log;

  assign log_armed = !status_patrol_uncorrectable || (write_status && access_wdata[2]);

  isernia_clock_gate log_gate (
    .clock       (clock),
    .enable      (reset || (log_valid && log_armed)),
    .test_enable (scan_enable),
    .gated_clock (log_clock)
  );

  always_ff @(posedge log_clock) begin
    patrol_log <= reset ? '0 : {1'b1, log_address};
  end

  // Line counters, saturating, where a write clears and keeps the events of its own cycle

  logic [31:0] line_count [4];
  logic [1:0]  line_events [4];
  logic [3:0]  line_clear;

  assign line_events[0] = retry_events;
  assign line_events[1] = uncorrectable_events;
  assign line_events[2] = corrected_events;
  assign line_events[3] = erased_events;
  assign line_clear     = {clear_erased, clear_corrected, clear_uncorrectable, clear_retry};

  for (genvar counter = 0; counter < 4; counter++) begin : line_counter
    logic        count_clock;
    logic [32:0] count_sum;
    logic [31:0] count_value;

    assign count_sum = {1'b0, line_count[counter]} + {31'd0, line_events[counter]};

    isernia_clock_gate count_gate (
      .clock       (clock),
      .enable      (reset || line_clear[counter] || line_events[counter] != 2'd0),
      .test_enable (scan_enable),
      .gated_clock (count_clock)
    );

    always_ff @(posedge count_clock) begin
      if (reset) begin
        count_value <= '0;
      end else if (line_clear[counter]) begin
        count_value <= {30'd0, line_events[counter]};
      end else if (count_sum[32]) begin
        count_value <= '1;
      end else begin
        count_value <= count_sum[31:0];
      end
    end

    assign line_count[counter] = count_value;
  end

  // Read and complete the access

  always_comb begin
    access_rdata = '0;
    if (select_table) begin
      access_rdata = table_rdata;
    end else if (select_counter) begin
      access_rdata = counter_rdata;
    end else if (select_plain) begin
      case (plain_index)
        4'd0:    access_rdata = IDENTIFICATION;
        4'd1:    access_rdata = {30'd0, learning_enable, patrol_enable};
        4'd2:    access_rdata = {26'd0, threshold};
        4'd3:    access_rdata = {16'd0, patrol_interval};
        4'd4:    access_rdata = {29'd0, status_patrol_uncorrectable, status_extra_credit, init_done};
        4'd5:    access_rdata = line_count[0];
        4'd6:    access_rdata = line_count[1];
        4'd7:    access_rdata = line_count[2];
        4'd8:    access_rdata = line_count[3];
        4'd9:    access_rdata = patrol_log;
        default: access_rdata = '0;
      endcase
    end
  end

  always_comb begin
    access_done = access_valid;
    if (select_table) begin
      access_done = access_valid && table_done;
    end else if (select_counter) begin
      access_done = access_valid && counter_done;
    end
  end

endmodule
