// Isernia-ECC top

module isernia_ecc #(
  parameter int CHIEN_POSITIONS = 10,
  parameter int MESH_CREDITS = 8
) (
  input  logic         core_clk,
  input  logic         reg_clk,
  input  logic         core_rst_n,
  input  logic         reg_rst_n,

  input  logic         rr_valid,
  input  logic [6:0]   rr_tag,
  input  logic [639:0] rr_data,

  input  logic         mh_valid,
  input  logic [6:0]   mh_tag,
  input  logic         mh_sub,
  input  logic [1:0]   mh_rank,
  input  logic [4:0]   mh_bank,
  input  logic [2:0]   mh_row_region,

  output logic         cl_valid,
  output logic [6:0]   cl_tag,
  output logic [2:0]   cl_status,
  output logic [511:0] cl_data,
  input  logic         cl_credit,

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

  input  logic         rg_req,
  input  logic         rg_write,
  input  logic [15:0]  rg_addr,
  input  logic [31:0]  rg_wdata,
  output logic         rg_ack,
  output logic [31:0]  rg_rdata,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // Size the slow-path buffer so that fewer than 1% of lines with an extra error retry.
  // The depth follows the solver interval: 5 entries at 10 cycles a line, one more per cycle.
  localparam int SOLVER_CYCLES   = 8 + (40 + CHIEN_POSITIONS - 1) / CHIEN_POSITIONS;
  localparam int SLOW_PATH_DEPTH = SOLVER_CYCLES <= 10 ? 5 : SOLVER_CYCLES - 5;

  logic core_reset;
  logic reg_reset;

  // Resets
  isernia_reset_sync core_reset_sync (
    .clock   (core_clk),
    .reset_n (core_rst_n),
    .reset   (core_reset)
  );

  isernia_reset_sync reg_reset_sync (
    .clock   (reg_clk),
    .reset_n (reg_rst_n),
    .reset   (reg_reset)
  );

  // Distribute the core reset through one register for each unit
  // Each copy is placed at its own unit's loads, and all sit at the same depth, so every unit
  // leaves reset in the same cycle. The copies are kept, since synthesis merges equal registers.
  localparam int RESET_CAPTURE   = 0;
  localparam int RESET_SYNDROME  = 1;
  localparam int RESET_CONTEXT   = 2;
  localparam int RESET_DATAPATH  = 3;
  localparam int RESET_SLOW_PATH = 4;
  localparam int RESET_SOLVER    = 5;
  localparam int RESET_OUTPUT    = 7;
  localparam int RESET_LEARNING  = 8;
  localparam int RESET_SCRUB     = 9;
  localparam int RESET_EVENTS    = 10;
  localparam int RESET_REG_PORT  = 11;
  localparam int RESET_REGISTERS = 12;
  localparam int UNIT_RESETS     = 13;

  logic [UNIT_RESETS-1:0] unit_reset;

  for (genvar unit = 0; unit < UNIT_RESETS; unit++) begin : local_reset
    (* keep *) always_ff @(posedge core_clk) unit_reset[unit] <= core_reset;
  end

  // Capture hint, credit and ready pins
  logic       hint_valid;
  logic [6:0] hint_tag;
  logic       hint_sub;
  logic [1:0] hint_rank;
  logic [4:0] hint_bank;
  logic [2:0] hint_region;
  logic       credit;
  logic       patrol_ready;
  logic       scrub_ready;

  always_ff @(posedge core_clk) begin
    if (unit_reset[RESET_CAPTURE]) begin
      hint_valid   <= 1'b0;
      credit       <= 1'b0;
      patrol_ready <= 1'b0;
      scrub_ready  <= 1'b0;
    end else begin
      hint_valid   <= mh_valid;
      credit       <= cl_credit;
      patrol_ready <= pr_ready;
      scrub_ready  <= sw_ready;
    end
  end

  always_ff @(posedge core_clk) begin
    hint_tag    <= mh_tag;
    hint_sub    <= mh_sub;
    hint_rank   <= mh_rank;
    hint_bank   <= mh_bank;
    hint_region <= mh_row_region;
  end

  // Syndromes
  logic         capture_valid;
  logic [6:0]   capture_tag;
  logic [511:0] capture_lanes;
  logic         line_valid_r1;
  logic         line_valid_r2;
  logic [127:0] syndromes;
  logic [1:0]   syndrome_zero;

  isernia_syndrome syndrome (
    .clock          (core_clk),
    .reset          (unit_reset[RESET_SYNDROME]),
    .scan_enable    (scan_en),
    .rr_valid       (rr_valid),
    .rr_tag         (rr_tag),
    .rr_data        (rr_data),
    .capture_valid  (capture_valid),
    .capture_tag    (capture_tag),
    .capture_lanes  (capture_lanes),
    .line_valid_r1  (line_valid_r1),
    .syndromes      (syndromes),
    .syndrome_zero  (syndrome_zero)
  );

  // Tag context
  logic       context_live;
  logic       context_mark_valid;
  logic [3:0] context_mark_device;
  logic       context_sub;
  logic [1:0] context_rank;
  logic [4:0] context_bank;
  logic [2:0] context_region;
  logic       mark_write_valid;
  logic       mark_write_sub;
  logic [1:0] mark_write_rank;
  logic [4:0] mark_write_bank;
  logic [2:0] mark_write_region;
  logic [3:0] mark_write_device;
  logic       mark_write_ready;
  logic        table_request;
  logic        table_write;
  logic        table_sub;
  logic [7:0]  table_index;
  logic [31:0] table_wdata;
  logic        table_done;
  logic [31:0] table_rdata;
  logic        context_init_done;

  isernia_context tag_context (
    .clock               (core_clk),
    .reset               (unit_reset[RESET_CONTEXT]),
    .scan_enable         (scan_en),
    .hint_valid          (hint_valid),
    .hint_tag            (hint_tag),
    .hint_sub            (hint_sub),
    .hint_rank           (hint_rank),
    .hint_bank           (hint_bank),
    .hint_region         (hint_region),
    .return_valid        (capture_valid),
    .lookup_tag          (capture_tag),
    .context_live        (context_live),
    .context_mark_valid  (context_mark_valid),
    .context_mark_device (context_mark_device),
    .context_sub         (context_sub),
    .context_rank        (context_rank),
    .context_bank        (context_bank),
    .context_region      (context_region),
    .mark_write_valid    (mark_write_valid),
    .mark_write_sub      (mark_write_sub),
    .mark_write_rank     (mark_write_rank),
    .mark_write_bank     (mark_write_bank),
    .mark_write_region   (mark_write_region),
    .mark_write_device   (mark_write_device),
    .mark_write_ready    (mark_write_ready),
    .table_request       (table_request),
    .table_write         (table_write),
    .table_sub           (table_sub),
    .table_index         (table_index),
    .table_wdata         (table_wdata),
    .table_done          (table_done),
    .table_rdata         (table_rdata),
    .init_done           (context_init_done)
  );

  // Erasure values
  logic [1:0]  remainder_zero;
  logic [63:0] erasure_values;

  isernia_erasure erasure (
    .clock          (core_clk),
    .scan_enable    (scan_en),
    .line_valid_r1  (line_valid_r1),
    .line_valid_r2  (line_valid_r2),
    .mark_valid     (context_mark_valid),
    .mark_device    (context_mark_device),
    .syndromes      (syndromes),
    .remainder_zero (remainder_zero),
    .erasure_values (erasure_values)
  );

  // Data ranks and route
  logic [63:0]  slot_waiting;
  logic         divert_ready;
  logic         divert_valid;
  logic [6:0]   divert_tag;
  logic [511:0] divert_data;
  logic [127:0] divert_syndromes;
  logic         divert_live;
  logic         divert_mark_valid;
  logic [3:0]   divert_mark_device;
  logic         divert_sub;
  logic [1:0]   divert_rank;
  logic [4:0]   divert_bank;
  logic [2:0]   divert_region;
  logic         result_valid;
  logic [5:0]   result_tag;
  logic [2:0]   result_status;
  logic [511:0] result_data;
  logic         result_take;
  logic         line_valid;
  logic [5:0]   line_tag;
  logic [2:0]   line_status;
  logic [511:0] line_data;
  logic         line_retry_valid;
  logic [5:0]   line_retry_tag;
  logic         fast_return_valid;
  logic [5:0]   fast_return_slot;
  logic [2:0]   fast_return_status;

  isernia_datapath datapath (
    .clock               (core_clk),
    .reset               (unit_reset[RESET_DATAPATH]),
    .scan_enable         (scan_en),
    .capture_valid       (capture_valid),
    .capture_tag         (capture_tag),
    .capture_lanes       (capture_lanes),
    .slot_waiting        (slot_waiting),
    .context_live        (context_live),
    .context_mark_valid  (context_mark_valid),
    .context_mark_device (context_mark_device),
    .context_sub         (context_sub),
    .context_rank        (context_rank),
    .context_bank        (context_bank),
    .context_region      (context_region),
    .line_valid_r1       (line_valid_r1),
    .line_valid_r2       (line_valid_r2),
    .syndromes           (syndromes),
    .syndrome_zero       (syndrome_zero),
    .remainder_zero      (remainder_zero),
    .erasure_values      (erasure_values),
    .divert_ready        (divert_ready),
    .divert_valid        (divert_valid),
    .divert_tag          (divert_tag),
    .divert_data         (divert_data),
    .divert_syndromes    (divert_syndromes),
    .divert_live         (divert_live),
    .divert_mark_valid   (divert_mark_valid),
    .divert_mark_device  (divert_mark_device),
    .divert_sub          (divert_sub),
    .divert_rank         (divert_rank),
    .divert_bank         (divert_bank),
    .divert_region       (divert_region),
    .result_valid        (result_valid),
    .result_tag          (result_tag),
    .result_status       (result_status),
    .result_data         (result_data),
    .result_take         (result_take),
    .line_retry_valid    (line_retry_valid),
    .line_retry_tag      (line_retry_tag),
    .line_valid          (line_valid),
    .line_tag            (line_tag),
    .line_status         (line_status),
    .line_data           (line_data),
    .fast_return_valid   (fast_return_valid),
    .fast_return_slot    (fast_return_slot),
    .fast_return_status  (fast_return_status)
  );

  // Slow path
  logic         solver_start;
  logic [63:0]  solver_syndromes [2];
  logic         solver_erasure_valid;
  logic [3:0]   solver_erasure_device;
  logic [1:0]   solver_ready;
  logic [1:0]   solver_done;
  logic [1:0]   solver_failed;
  logic [319:0] solver_error_values [2];
  logic         slow_return_valid;
  logic [5:0]   slow_return_slot;
  logic [2:0]   slow_return_status;
  logic [511:0] slow_return_data;
  logic         event_valid;
  logic         event_sub;
  logic [1:0]   event_rank;
  logic [4:0]   event_bank;
  logic [2:0]   event_region;
  logic [9:0]   event_devices;

  isernia_slow_path #(
    .DEPTH (SLOW_PATH_DEPTH)
  ) slow_path (
    .clock                 (core_clk),
    .reset                 (unit_reset[RESET_SLOW_PATH]),
    .scan_enable           (scan_en),
    .divert_valid          (divert_valid),
    .divert_tag            (divert_tag),
    .divert_data           (divert_data),
    .divert_syndromes      (divert_syndromes),
    .divert_live           (divert_live),
    .divert_mark_valid     (divert_mark_valid),
    .divert_mark_device    (divert_mark_device),
    .divert_sub            (divert_sub),
    .divert_rank           (divert_rank),
    .divert_bank           (divert_bank),
    .divert_region         (divert_region),
    .divert_ready          (divert_ready),
    .result_valid          (result_valid),
    .result_tag            (result_tag),
    .result_status         (result_status),
    .result_data           (result_data),
    .result_take           (result_take),
    .solver_start          (solver_start),
    .solver_syndromes      (solver_syndromes),
    .solver_erasure_valid  (solver_erasure_valid),
    .solver_erasure_device (solver_erasure_device),
    .solver_ready          (solver_ready),
    .solver_done           (solver_done),
    .solver_failed         (solver_failed),
    .solver_error_values   (solver_error_values),
    .slow_return_valid     (slow_return_valid),
    .slow_return_slot      (slow_return_slot),
    .slow_return_status    (slow_return_status),
    .slow_return_data      (slow_return_data),
    .event_valid           (event_valid),
    .event_sub             (event_sub),
    .event_rank            (event_rank),
    .event_bank            (event_bank),
    .event_region          (event_region),
    .event_devices         (event_devices)
  );

  // Solvers, one per codeword
  for (genvar codeword = 0; codeword < 2; codeword++) begin : codeword_solver
    isernia_solver #(
      .CHIEN_POSITIONS (CHIEN_POSITIONS)
    ) solver (
      .clock           (core_clk),
      .reset           (unit_reset[RESET_SOLVER + codeword]),
      .start           (solver_start),
      .syndromes       (solver_syndromes[codeword]),
      .erasure_valid   (solver_erasure_valid),
      .erasure_device  (solver_erasure_device),
      .ready           (solver_ready[codeword]),
      .done            (solver_done[codeword]),
      .failed          (solver_failed[codeword]),
      .error_values    (solver_error_values[codeword])
    );
  end

  // Output queue
  logic extra_credit;

  isernia_output #(
    .MESH_CREDITS (MESH_CREDITS)
  ) line_output (
    .clock        (core_clk),
    .reset        (unit_reset[RESET_OUTPUT]),
    .scan_enable  (scan_en),
    .line_valid   (line_valid),
    .line_tag     (line_tag),
    .line_status  (line_status),
    .line_data    (line_data),
    .line_retry_valid (line_retry_valid),
    .line_retry_tag   (line_retry_tag),
    .credit       (credit),
    .extra_credit (extra_credit),
    .cl_valid     (cl_valid),
    .cl_tag       (cl_tag),
    .cl_status    (cl_status),
    .cl_data      (cl_data)
  );

  // Learning
  logic        learning_enable;
  logic [5:0]  threshold;
  logic        counter_request;
  logic        counter_write;
  logic        counter_sub;
  logic [7:0]  counter_index;
  logic [31:0] counter_wdata;
  logic        counter_done;
  logic [31:0] counter_rdata;
  logic        learning_init_done;

  isernia_learning learning (
    .clock             (core_clk),
    .reset             (unit_reset[RESET_LEARNING]),
    .scan_enable       (scan_en),
    .learning_enable   (learning_enable),
    .threshold         (threshold),
    .table_init_done   (context_init_done),
    .event_valid       (event_valid),
    .event_sub         (event_sub),
    .event_rank        (event_rank),
    .event_bank        (event_bank),
    .event_region      (event_region),
    .event_devices     (event_devices),
    .mark_write_valid  (mark_write_valid),
    .mark_write_sub    (mark_write_sub),
    .mark_write_rank   (mark_write_rank),
    .mark_write_bank   (mark_write_bank),
    .mark_write_region (mark_write_region),
    .mark_write_device (mark_write_device),
    .mark_write_ready  (mark_write_ready),
    .counter_request   (counter_request),
    .counter_write     (counter_write),
    .counter_sub       (counter_sub),
    .counter_index     (counter_index),
    .counter_wdata     (counter_wdata),
    .counter_done      (counter_done),
    .counter_rdata     (counter_rdata),
    .init_done         (learning_init_done)
  );

  // Patrol and scrub
  logic        patrol_enable;
  logic [15:0] patrol_interval;
  logic        log_valid;
  logic [30:0] log_address;

  isernia_scrub scrub (
    .clock              (core_clk),
    .reset              (unit_reset[RESET_SCRUB]),
    .scan_enable        (scan_en),
    .patrol_enable      (patrol_enable),
    .patrol_interval    (patrol_interval),
    .pr_valid           (pr_valid),
    .pr_tag             (pr_tag),
    .pr_sub             (pr_sub),
    .pr_rank            (pr_rank),
    .pr_bank            (pr_bank),
    .pr_row             (pr_row),
    .pr_col             (pr_col),
    .pr_ready           (patrol_ready),
    .sw_valid           (sw_valid),
    .sw_tag             (sw_tag),
    .sw_sub             (sw_sub),
    .sw_rank            (sw_rank),
    .sw_bank            (sw_bank),
    .sw_row             (sw_row),
    .sw_col             (sw_col),
    .sw_data            (sw_data),
    .sw_ready           (scrub_ready),
    .slot_waiting       (slot_waiting),
    .fast_return_valid  (fast_return_valid),
    .fast_return_slot   (fast_return_slot),
    .fast_return_status (fast_return_status),
    .slow_return_valid  (slow_return_valid),
    .slow_return_slot   (slow_return_slot),
    .slow_return_status (slow_return_status),
    .slow_return_data   (slow_return_data),
    .log_valid          (log_valid),
    .log_address        (log_address)
  );

  // Count lines by final status
  // Demand lines count as they leave on cl_*, patrol lines as they return to the scrub queue,
  // so one cycle can bring two lines of one status.
  logic [1:0] retry_events;
  logic [1:0] uncorrectable_events;
  logic [1:0] corrected_events;
  logic [1:0] erased_events;
  logic       fast_patrol_retry;
  logic       fast_patrol_erased;
  logic       slow_patrol_corrected;
  logic       slow_patrol_uncorrectable;

  assign fast_patrol_retry         = fast_return_valid && (fast_return_status == 3'd4);
  assign fast_patrol_erased        = fast_return_valid && (fast_return_status == 3'd1);
  assign slow_patrol_corrected     = slow_return_valid && (slow_return_status == 3'd2);
  assign slow_patrol_uncorrectable = slow_return_valid && (slow_return_status == 3'd3);

  always_ff @(posedge core_clk) begin
    if (unit_reset[RESET_EVENTS]) begin
      retry_events         <= '0;
      uncorrectable_events <= '0;
      corrected_events     <= '0;
      erased_events        <= '0;
    end else begin
      retry_events         <= 2'(cl_valid && (cl_status == 3'd4)) + 2'(fast_patrol_retry);
      uncorrectable_events <= 2'(cl_valid && (cl_status == 3'd3)) + 2'(slow_patrol_uncorrectable);
      corrected_events     <= 2'(cl_valid && (cl_status == 3'd2)) + 2'(slow_patrol_corrected);
      erased_events        <= 2'(cl_valid && (cl_status == 3'd1)) + 2'(fast_patrol_erased);
    end
  end

  // Register port and file
  logic        access_valid;
  logic        access_write;
  logic [15:2] access_address;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;

  isernia_reg_port reg_port (
    .reg_clock      (reg_clk),
    .reg_reset      (reg_reset),
    .clock          (core_clk),
    .reset          (unit_reset[RESET_REG_PORT]),
    .scan_enable    (scan_en),
    .rg_req         (rg_req),
    .rg_write       (rg_write),
    .rg_addr        (rg_addr),
    .rg_wdata       (rg_wdata),
    .rg_ack         (rg_ack),
    .rg_rdata       (rg_rdata),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata)
  );

  isernia_registers registers (
    .clock                (core_clk),
    .reset                (unit_reset[RESET_REGISTERS]),
    .scan_enable          (scan_en),
    .access_valid         (access_valid),
    .access_write         (access_write),
    .access_address       (access_address),
    .access_wdata         (access_wdata),
    .access_done          (access_done),
    .access_rdata         (access_rdata),
    .retry_events         (retry_events),
    .uncorrectable_events (uncorrectable_events),
    .corrected_events     (corrected_events),
    .erased_events        (erased_events),
    .extra_credit         (extra_credit),
    .log_valid            (log_valid),
    .log_address          (log_address),
    .init_done            (context_init_done && learning_init_done),
    .patrol_enable        (patrol_enable),
    .learning_enable      (learning_enable),
    .threshold            (threshold),
    .patrol_interval      (patrol_interval),
    .table_request        (table_request),
    .table_write          (table_write),
    .table_sub            (table_sub),
    .table_index          (table_index),
    .table_wdata          (table_wdata),
    .table_done           (table_done),
    .table_rdata          (table_rdata),
    .counter_request      (counter_request),
    .counter_write        (counter_write),
    .counter_sub          (counter_sub),
    .counter_index        (counter_index),
    .counter_wdata        (counter_wdata),
    .counter_done         (counter_done),
    .counter_rdata        (counter_rdata)
  );

  // Tie off scan until the chains are stitched
  // scan_en is not captured like the other inputs. It drives the clock-gate test enables
  // directly and is held static in each mode.
  assign scan_out = '0;

endmodule
