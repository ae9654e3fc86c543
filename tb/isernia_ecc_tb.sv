// Isernia-ECC top-level testbench

// Inputs that the bench drives, all but the clocks
interface isernia_ecc_inputs;
  logic core_rst_n;
  logic reg_rst_n;
  logic rr_valid;
  logic [6:0] rr_tag;
  logic [639:0] rr_data;
  logic mh_valid;
  logic [6:0] mh_tag;
  logic mh_sub;
  logic [1:0] mh_rank;
  logic [4:0] mh_bank;
  logic [2:0] mh_row_region;
  logic cl_credit;
  logic pr_ready;
  logic sw_ready;
  logic rg_req;
  logic rg_write;
  logic [15:0] rg_addr;
  logic [31:0] rg_wdata;
  logic scan_en;
  logic [15:0] scan_in;
endinterface

module isernia_ecc_tb;

  import isernia_rs_pkg::*;

  localparam int CREDITS = 8;
  localparam int HINT_LEAD = 8;
  localparam int CLEAN_LATENCY = 6;
  localparam int CASE_ENTRIES = 256;
  localparam int ERROR_LIMIT = 12;
  localparam int REG_TIMEOUT = 400;
  localparam real REG_PERIOD_NS = 10.0;
  localparam real REG_START_NS = 3.7;

  // core_rst_n takes effect at this core_clk edge, counted from the first edge that samples the new level
  localparam int CORE_RESET_EDGE = 4;

  // register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0004;
  localparam logic [15:0] REG_THRESHOLD = 16'h0008;
  localparam logic [15:0] REG_PATROL_INTERVAL = 16'h000C;
  localparam logic [15:0] REG_STATUS = 16'h0010;
  localparam logic [15:0] REG_RETRY_COUNT = 16'h0014;
  localparam logic [15:0] REG_UNCORRECTABLE_COUNT = 16'h0018;
  localparam logic [15:0] REG_CORRECTED_COUNT = 16'h001C;
  localparam logic [15:0] REG_ERASED_COUNT = 16'h0020;
  localparam logic [15:0] REG_PATROL_LOG = 16'h0024;
  localparam logic [15:0] REG_MARK0 = 16'h1000;
  localparam logic [15:0] REG_MARK1 = 16'h1400;
  localparam logic [15:0] REG_COUNT0 = 16'h2000;
  localparam logic [15:0] REG_COUNT1 = 16'h2400;
  localparam logic [31:0] ID_VALUE = 32'h1EC0_0101;

  // decode classes, as on cl_status
  localparam int CLEAN = 0;
  localparam int ERASED = 1;
  localparam int CORRECTED = 2;
  localparam int UNCORRECTABLE = 3;
  localparam int RETRY = 4;

  // patrol slot states as the bench sees them
  localparam int SLOT_FREE = 0;
  localparam int SLOT_ASKED = 1;
  localparam int SLOT_RETURNED = 2;

  // kinds of patrol line
  localparam int PATROL_CLEAN = 0;
  localparam int PATROL_SINGLE = 1;
  localparam int PATROL_DEVICE = 2;
  localparam int PATROL_UNCORRECTABLE = 3;
  localparam int PATROL_MARKED = 4;

  // ready policies
  localparam int READY_NEVER = 0;
  localparam int READY_ALWAYS = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_SPARSE = 3;

  // register accesses beside a learned mark
  localparam int WRITE_OTHER = 0;
  localparam int READ_OTHER = 1;
  localparam int WRITE_SAME = 2;
  localparam int READ_SAME = 3;

  // The patrol address reaches subchannel 1 after every column, bank and rank of subchannel 0.
  localparam int SUB1_ALLOCATION = 128 * 32 * 4;

  // regions of the learning run's counter and mark-traffic checks
  localparam logic [1:0] COUNT_RANK = 2'd0;
  localparam logic [4:0] COUNT_BANK = 5'd30;
  localparam logic [2:0] COUNT_REGION = 3'd4;
  localparam logic [7:0] SCRATCH_INDEX = 8'd255;
  localparam int TRIAL_REG_EDGES = 1;
  localparam int TRIAL_LEAD_FIRST = HINT_LEAD;
  localparam int TRIAL_LEAD_LAST = HINT_LEAD + 19;

  // regions of the learning run's hint burst, all on subchannel 0 of rank 3
  localparam logic [1:0] BURST_RANK = 2'd3;
  localparam int BURST_MARKED_BANK = 20;
  localparam logic [4:0] BURST_LEARN_BANK = 5'd27;
  localparam logic [4:0] BURST_EVENT_BANK = 5'd26;
  localparam int BURST_HINTS = 160;

  // Edge counts of the patrol_log_first run, from the RTL. A STATUS write lands CLEAR_EDGES core edges after the
  // first core edge that follows the second reg_clk edge of its request. A return sampled at edge n that the solvers
  // find uncorrectable updates STATUS and PATROL_LOG at edge n + LOG_LATENCY, and an extra credit sampled at edge n
  // sets STATUS.extra_credit at edge n + CREDIT_LATENCY.
  localparam int CLEAR_EDGES = 3;
  localparam int LOG_LATENCY = 24;
  localparam int CREDIT_LATENCY = 2;
  localparam int FAILURE_SETTLE = LOG_LATENCY + 20;
  localparam longint EDGE_GUARD_PS = 150;
  localparam int PARKED = 1 << 30;

  // Arbitration limits. A patrol request is taken at most every REQUEST_SPACING cycles. A finished slow-path result
  // takes R4 at the latest in its RESULT_WAIT-th cycle at the head, and the pending map gives up a tag at the latest in
  // the PENDING_WAIT-th cycle with a credit. A pending tag reaches cl_* at most QUEUE_LAG cycles after the map gives it
  // up, behind the output queue.
  localparam int REQUEST_SPACING = 4;
  localparam int RESULT_WAIT = 256;
  localparam int PENDING_WAIT = 16;
  localparam int QUEUE_LAG = 8;
  localparam int PENDING_LIMIT = 64 * PENDING_WAIT + QUEUE_LAG;
  localparam int STREAM_LINES = 1500;
  localparam int HOLD_START = 200;
  localparam int HOLD_CYCLES = 40;

  // lines of the learning_init_sweep run, returned from core edge A + SWEEP_FIRST_RETURN
  localparam int SWEEP_LINES = 5;
  localparam int SWEEP_FIRST_RETURN = 130;
  localparam int SWEEP_SPACING = 20;
  localparam int SWEEP_LEAD = 9;

  // ports
  logic core_clk;
  logic reg_clk;
  isernia_ecc_inputs inputs();
  wire cl_valid;
  wire [6:0] cl_tag;
  wire [2:0] cl_status;
  wire [511:0] cl_data;
  wire pr_valid;
  wire [5:0] pr_tag;
  wire pr_sub;
  wire [1:0] pr_rank;
  wire [4:0] pr_bank;
  wire [17:0] pr_row;
  wire [6:0] pr_col;
  wire sw_valid;
  wire [5:0] sw_tag;
  wire sw_sub;
  wire [1:0] sw_rank;
  wire [4:0] sw_bank;
  wire [17:0] sw_row;
  wire [6:0] sw_col;
  wire [511:0] sw_data;
  wire rg_ack;
  wire [31:0] rg_rdata;
  wire [15:0] scan_out;

  isernia_ecc dut (
    .core_clk(core_clk),
    .reg_clk(reg_clk),
    .core_rst_n(inputs.core_rst_n),
    .reg_rst_n(inputs.reg_rst_n),
    .rr_valid(inputs.rr_valid),
    .rr_tag(inputs.rr_tag),
    .rr_data(inputs.rr_data),
    .mh_valid(inputs.mh_valid),
    .mh_tag(inputs.mh_tag),
    .mh_sub(inputs.mh_sub),
    .mh_rank(inputs.mh_rank),
    .mh_bank(inputs.mh_bank),
    .mh_row_region(inputs.mh_row_region),
    .cl_valid(cl_valid),
    .cl_tag(cl_tag),
    .cl_status(cl_status),
    .cl_data(cl_data),
    .cl_credit(inputs.cl_credit),
    .pr_valid(pr_valid),
    .pr_tag(pr_tag),
    .pr_sub(pr_sub),
    .pr_rank(pr_rank),
    .pr_bank(pr_bank),
    .pr_row(pr_row),
    .pr_col(pr_col),
    .pr_ready(inputs.pr_ready),
    .sw_valid(sw_valid),
    .sw_tag(sw_tag),
    .sw_sub(sw_sub),
    .sw_rank(sw_rank),
    .sw_bank(sw_bank),
    .sw_row(sw_row),
    .sw_col(sw_col),
    .sw_data(sw_data),
    .sw_ready(inputs.sw_ready),
    .rg_req(inputs.rg_req),
    .rg_write(inputs.rg_write),
    .rg_addr(inputs.rg_addr),
    .rg_wdata(inputs.rg_wdata),
    .rg_ack(rg_ack),
    .rg_rdata(rg_rdata),
    .scan_en(inputs.scan_en),
    .scan_in(inputs.scan_in),
    .scan_out(scan_out)
  );

  // One read as the scheduler plans it
  class read_item;
    int index;
    bit patrol;
    bit hinted;
    bit fixed_tag;
    logic [6:0] tag;
    logic [5:0] slot;
    logic sub;
    logic [1:0] rank;
    logic [4:0] bank;
    logic [2:0] region;
    logic [17:0] row;
    logic [6:0] col;
    line_t line;
    data_t expected;
    data_t received;
    logic [1:0][39:0] errors;
    bit [4:0] allowed;
    bit extra;
    int lead;
    int gap;
    int return_cycle;
    bit returned;
    bit parked;
    int leave_cycle;

    function new();
      index = 0;
      patrol = 0;
      hinted = 1;
      fixed_tag = 0;
      tag = '0;
      slot = '0;
      sub = 0;
      rank = '0;
      bank = '0;
      region = '0;
      row = '0;
      col = '0;
      line = '0;
      expected = '0;
      received = '0;
      errors = '0;
      allowed = '0;
      extra = 0;
      lead = HINT_LEAD;
      gap = 1;
      return_cycle = 0;
      returned = 0;
      parked = 0;
      leave_cycle = -1;
    endfunction
  endclass

  // run control
  string test_name = "";
  int unsigned seed = 1;
  real period_ns = 0.889;
  real core_high_ns = 0.445;
  int error_count = 0;
  int chien_positions = 10;
  int iterative_cycles = 10;
  bit trace = 0;
  int cycle = 0;
  bit [31:0] rng = 32'h1234_5678;
  bit [31:0] stream_rng = 32'h2545_F491;
  int ticks = 0;

  // scheduler state
  read_item hint_queue[$];
  read_item return_queue[$];
  read_item outstanding[64];
  int freed_at[64];
  int last_hint[2];
  int last_return = 0;
  int hint_spacing = 2;
  int burst_first = 0;
  int burst_hints = 0;
  int tag_limit = 64;
  bit tag_lowest_first = 0;
  bit returns_held = 0;
  bit drivers_on = 0;
  bit monitors_on = 0;
  int items_made = 0;
  int marks[2048];

  // mesh stop state
  int credits = CREDITS;
  int credit_due[$];
  int credit_pulses[$];
  bit credit_hold = 0;
  int credits_held = 0;
  int credit_delay_max = 0;
  bit extra_credit_seen = 0;

  // results
  int delivered = 0;
  int delivered_earlier = 0;
  int status_count[5];
  int zero_retries = 0;
  int zero_retry_tags[$];
  int delivery_cycles[$];
  int corrected_cycles[$];
  int clean_latency_max = -1;
  bit strict_latency = 1;
  bit pending_allowed = 0;
  int extra_lines = 0;
  int extra_retries = 0;

  // patrol state
  int slot_state[64];
  read_item slot_item[64];
  int pr_ready_mode = READY_NEVER;
  int sw_ready_mode = READY_NEVER;
  int patrol_allocations_left = 1 << 30;
  int patrol_kind_queue[$];
  int patrol_kind_cycle = 0;
  int patrol_default_kind = -1;
  int patrol_lead = HINT_LEAD;
  int patrol_gap = 1;
  bit patrol_seen[longint];
  longint patrol_highest = -1;
  int patrol_allocations = 0;
  int patrol_reissues = 0;
  int patrol_writes = 0;
  int scrub_cycles[$];
  int patrol_erased = 0;
  int patrol_uncorrectable = 0;
  logic [31:0] last_patrol_log = '0;
  bit patrol_status = 0;
  int patrol_log_return = 0;
  int patrol_clear_cycle = 0;
  bit pr_last = 0;
  int pr_repeat_at = -1;
  logic [38:0] pr_held;
  bit sw_last = 0;
  int sw_repeat_at = -1;
  logic [550:0] sw_held;

  // reset checks
  int quiet_from = 0;
  int quiet_to = -1;
  int reg_cycle = 0;
  int rg_quiet_from = 0;
  int rg_quiet_to = -1;

  // case file
  logic [1159:0] cases [CASE_ENTRIES];
  int case_count = 0;

  // figures
  int figure_lines_per_kcycle = -1;
  real figure_iterative = -1.0;
  int figure_retry_permille = -1;

  // patrol log checks
  read_item parked_lines[$];
  bit park_failures = 0;
  int probe_credit_at = -1;
  longint request_ps = 0;
  int ack_cycle = 0;

  // arbitration checks
  bit order_checks = 0;
  int last_request_cycle = -1;
  longint unrequested[$];
  bit [63:0] requested_since[$];
  longint failing_address = -1;
  read_item failing_line = null;
  int drain_ready_at[64];
  bit [63:0] drained_since[64];
  int drain_overdue = -1;
  int credit_sum[int];
  int credit_running = 0;
  int pending_tags[$];
  int pending_returns[$];
  int pending_leaves[$];

  // learning checks
  int count_expected[2][10];
  int trial_word[2];
  int trial_byte[2];
  logic [31:0] scratch_word[2];

  // Bench actions, kept in a class so that Verilator compiles each once instead of copying it into every caller
  class testbench;
    // Write every input through this virtual interface. A module variable that a class method writes does not wake
    // the logic that reads it in Verilator, so on a gate netlist a combinational net fed by that input keeps its old
    // value until the next clock edge. Writes through a virtual interface are scheduled like those of a module process.
    virtual isernia_ecc_inputs pins;

    function new(virtual isernia_ecc_inputs pins);
      this.pins = pins;
    endfunction

    // Report and stop
    function void finish_run();
      if (clean_latency_max >= 0)
        $display("FIGURE clean_latency_cycles %0d", clean_latency_max);
      if (figure_lines_per_kcycle >= 0)
        $display("FIGURE lines_per_kcycle %0d", figure_lines_per_kcycle);
      if (figure_iterative >= 0.0)
        $display("FIGURE iterative_cycles_per_line %0.2f", figure_iterative);
      if (figure_retry_permille >= 0)
        $display("FIGURE retry_permille %0d", figure_retry_permille);
      $display("%s: %0d lines checked, %0d errors, %0d cycles", test_name, delivered_earlier + delivered, error_count, cycle);
      if (error_count == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    endfunction

    function void fail(string message);
      error_count++;
      $display("ERROR [cycle %0d] %s", cycle, message);
      if (error_count >= ERROR_LIMIT)
        finish_run();
    endfunction

    // Progress lines leave out the run's name, which would read as a failure in "failed_device"
    function void note(string message);
      $display("[cycle %0d] %s", cycle, message);
    endfunction

    // Random numbers (xorshift)
    function logic [31:0] random32();
      rng ^= rng << 13;
      rng ^= rng >> 17;
      rng ^= rng << 5;
      return rng;
    endfunction

    function int random_below(int limit);
      return int'(random32() % 32'(limit));
    endfunction

    // Choose the lines with an extra error from a generator of their own, so that the stream does not
    // change with the design's timing
    function bit stream_pick(int one_in);
      stream_rng ^= stream_rng << 13;
      stream_rng ^= stream_rng >> 17;
      stream_rng ^= stream_rng << 5;
      return stream_rng % 32'(one_in) == 0;
    endfunction

    function logic [7:0] random_error();
      return 8'(1 + random_below(255));
    endfunction

    function data_t random_data();
      data_t data;
      for (int word = 0; word < 16; word++)
        data[32 * word +: 32] = random32();
      return data;
    endfunction

    // Mark mirror
    function int mark_index(logic sub, logic [1:0] rank, logic [4:0] bank, logic [2:0] region);
      return int'({sub, rank, bank, region});
    endfunction

    function int mark_of(read_item item);
      if (!item.hinted)
        return -1;
      return marks[mark_index(item.sub, item.rank, item.bank, item.region)];
    endfunction

    function logic [2:0] row_region(logic [17:0] row);
      return row[17:15];
    endfunction

    // Build a clean line with random data
    function read_item new_line(logic sub, logic [1:0] rank, logic [4:0] bank, logic [2:0] region);
      read_item item;
      item = new();
      item.index = items_made;
      items_made++;
      item.sub = sub;
      item.rank = rank;
      item.bank = bank;
      item.region = region;
      item.expected = random_data();
      item.line = encode(item.expected);
      return item;
    endfunction

    function void flip(read_item item, int codeword, int device, int k);
      item.line = flip_symbol(item.line, codeword, device, k, random_error());
      item.errors[codeword][position(device, k)] = 1'b1;
    endfunction

    // Fail every symbol of a device in both codewords
    function void fail_device(read_item item, int device);
      for (int codeword = 0; codeword < 2; codeword++)
        for (int k = 0; k < 4; k++)
          if (!item.errors[codeword][position(device, k)])
            flip(item, codeword, device, k);
    endfunction

    // Add symbol errors at random positions outside one device
    function void add_errors(read_item item, int codeword, int count, int avoid);
      int placed;
      int device;
      int k;
      placed = 0;
      while (placed < count) begin
        device = random_below(10);
        k = random_below(4);
        if (device != avoid && !item.errors[codeword][position(device, k)]) begin
          flip(item, codeword, device, k);
          placed++;
        end
      end
    endfunction

    // Add symbol errors inside one device
    function void add_device_errors(read_item item, int codeword, int device, int count);
      int placed;
      int k;
      placed = 0;
      while (placed < count) begin
        k = random_below(4);
        if (!item.errors[codeword][position(device, k)]) begin
          flip(item, codeword, device, k);
          placed++;
        end
      end
    endfunction

    // Work out the classes a constructed line may come back with
    function void settle(read_item item);
      int mark;
      int outside;
      bit any_error;
      bit iterative;
      mark = mark_of(item);
      item.received = line_data(item.line);
      any_error = |item.errors;
      iterative = 0;
      for (int codeword = 0; codeword < 2; codeword++) begin
        outside = 0;
        for (int p = 0; p < POSITIONS; p++)
          if (item.errors[codeword][p] && (mark < 0 || (POSITIONS - 1 - p) / 4 != mark))
            outside++;
        if (outside > 0)
          iterative = 1;
        if ((mark >= 0 && outside > 2) || (mark < 0 && outside > 4))
          $fatal(1, "bench built line %0d beyond the code", item.index);
      end
      if (!any_error)
        item.allowed = 5'b00001;
      else if (!iterative)
        item.allowed = 5'b00010;
      else
        item.allowed = 5'b10100;
    endfunction

    // Take a line from the case file
    function read_item case_line(int entry, logic sub, logic [1:0] rank, logic [4:0] bank, logic [2:0] region);
      read_item item;
      logic [1159:0] value;
      int status;
      value = cases[entry];
      item = new_line(sub, rank, bank, region);
      item.line = value[1159:520];
      item.expected = value[511:0];
      item.received = line_data(item.line);
      status = int'(value[515:512]);
      item.allowed = 5'(1 << status);
      if (status == CORRECTED || status == UNCORRECTABLE)
        item.allowed[RETRY] = 1'b1;
      return item;
    endfunction

    function int case_mark(int entry);
      logic [1159:0] value;
      value = cases[entry];
      return value[519:516] == 4'hF ? -1 : int'(value[519:516]);
    endfunction

    function int case_status(int entry);
      logic [1159:0] value;
      value = cases[entry];
      return int'(value[515:512]);
    endfunction

    // Pick a free demand tag, never one freed in this cycle
    function int pick_tag();
      int choices[$];
      for (int tag = 0; tag < tag_limit; tag++)
        if (outstanding[tag] == null && freed_at[tag] < cycle)
          choices.push_back(tag);
      if (choices.size() == 0)
        return -1;
      if (tag_lowest_first)
        return choices[0];
      return choices[random_below(choices.size())];
    endfunction

    // Hint the next planned read and fix its return cycle
    function void drive_hint();
      read_item item;
      int tag;
      int due;
      pins.mh_valid = 1'b0;
      pins.mh_tag = 7'(random32());
      pins.mh_sub = random32() & 1;
      pins.mh_rank = 2'(random32());
      pins.mh_bank = 5'(random32());
      pins.mh_row_region = 3'(random32());
      if (hint_queue.size() == 0)
        return;
      item = hint_queue[0];
      if (item.hinted && cycle - last_hint[item.sub] < hint_spacing)
        return;
      if (!item.patrol) begin
        if (item.fixed_tag) begin
          if (outstanding[item.tag] != null || freed_at[item.tag] >= cycle)
            return;
        end else begin
          tag = pick_tag();
          if (tag < 0)
            return;
          item.tag = 7'(tag);
        end
        outstanding[item.tag] = item;
      end
      void'(hint_queue.pop_front());
      if (item.hinted) begin
        pins.mh_valid = 1'b1;
        pins.mh_tag = item.tag;
        pins.mh_sub = item.sub;
        pins.mh_rank = item.rank;
        pins.mh_bank = item.bank;
        pins.mh_row_region = item.region;
        if (hint_spacing == 1) begin
          if (burst_hints == 0)
            burst_first = cycle;
          burst_hints++;
        end
        last_hint[item.sub] = cycle;
        due = cycle + item.lead;
      end else begin
        due = cycle;
      end
      if (item.parked) begin
        item.return_cycle = PARKED;
        return_queue.push_back(item);
        return;
      end
      if (due < last_return + item.gap)
        due = last_return + item.gap;
      item.return_cycle = due;
      last_return = due;
      return_queue.push_back(item);
    endfunction

    // Put the next due line on rr_*, passing over parked lines
    function void drive_return();
      read_item item;
      int entry;
      pins.rr_valid = 1'b0;
      pins.rr_tag = 7'(random32());
      pins.rr_data[31:0] = random32();
      pins.rr_data[639:608] = random32();
      if (return_queue.size() == 0 || returns_held)
        return;
      entry = 0;
      while (entry < return_queue.size() && return_queue[entry].parked && return_queue[entry].return_cycle > cycle)
        entry++;
      if (entry == return_queue.size())
        return;
      item = return_queue[entry];
      if (item.return_cycle > cycle)
        return;
      return_queue.delete(entry);
      pins.rr_valid = 1'b1;
      pins.rr_tag = item.tag;
      pins.rr_data = item.line;
      if (trace)
        note($sformatf("return tag %0d line %0d, classes %05b", item.tag, item.index, item.allowed));
      item.returned = 1;
      item.return_cycle = cycle;
      if (item.patrol)
        patrol_returned(item);
    endfunction

    // Return credits as the mesh stop frees its buffers
    function void drive_credit();
      pins.cl_credit = 1'b0;
      if (credit_due.size() > 0 && credit_due[0] <= cycle) begin
        void'(credit_due.pop_front());
        pins.cl_credit = 1'b1;
        credit_pulses.push_back(cycle);
      end else if (cycle == probe_credit_at) begin
        pins.cl_credit = 1'b1;
        credit_pulses.push_back(cycle);
      end
    endfunction

    function void owe_credit();
      int due;
      if (credit_hold) begin
        credits_held++;
        return;
      end
      due = cycle + 1 + (credit_delay_max > 0 ? random_below(credit_delay_max + 1) : 0);
      if (credit_due.size() > 0 && due < credit_due[credit_due.size() - 1])
        due = credit_due[credit_due.size() - 1];
      credit_due.push_back(due);
    endfunction

    function void release_credits();
      credit_hold = 0;
      while (credits_held > 0) begin
        credits_held--;
        owe_credit();
      end
    endfunction

    // Keep the block's credit count, which sees a pulse two edges after it is driven
    function void count_credits();
      while (credit_pulses.size() > 0 && credit_pulses[0] <= cycle - 2) begin
        void'(credit_pulses.pop_front());
        if (credits == CREDITS)
          extra_credit_seen = 1;
        else
          credits++;
      end
    endfunction

    function int first_difference(data_t a, data_t b);
      for (int beat = 0; beat < 16; beat++)
        if (a[32 * beat +: 32] != b[32 * beat +: 32])
          return beat;
      return -1;
    endfunction

    // Check one line on cl_*
    function void check_line();
      read_item item;
      int status;
      int latency;
      bit good;
      bit zero_retry;
      data_t data;
      status = int'(cl_status);
      data = cl_data;
      if (credits == 0)
        fail($sformatf("cl_valid for tag %0d without a credit", cl_tag));
      else
        credits--;
      owe_credit();
      delivered++;
      delivery_cycles.push_back(cycle);
      if (cl_tag >= 64) begin
        fail($sformatf("patrol tag %0d on cl_tag", cl_tag));
        return;
      end
      item = outstanding[cl_tag[5:0]];
      if (item == null || !item.returned) begin
        fail($sformatf("cl_tag %0d with no line outstanding", cl_tag));
        return;
      end
      outstanding[cl_tag[5:0]] = null;
      freed_at[cl_tag[5:0]] = cycle;
      item.leave_cycle = cycle;
      latency = cycle - item.return_cycle;
      good = 0;
      zero_retry = 0;
      if (status <= UNCORRECTABLE && item.allowed[status] && data == item.expected)
        good = 1;
      if (status == RETRY && item.allowed[RETRY] && data == item.received)
        good = 1;
      if (status == RETRY && pending_allowed && data == '0) begin
        good = 1;
        zero_retry = 1;
      end
      if (!good) begin
        if (status > RETRY || !(item.allowed[status] || (status == RETRY && pending_allowed)))
          fail($sformatf("tag %0d line %0d (sub %0d rank %0d bank %0d region %0d, mark %0d): status %0d, expected one of %05b (bit n = status n)",
                         cl_tag, item.index, item.sub, item.rank, item.bank, item.region, mark_of(item), status, item.allowed));
        else
          fail($sformatf("tag %0d line %0d (sub %0d rank %0d bank %0d region %0d, mark %0d) status %0d: data differs from beat %0d",
                         cl_tag, item.index, item.sub, item.rank, item.bank, item.region, mark_of(item), status,
                         first_difference(data, status == RETRY ? item.received : item.expected)));
        return;
      end
      status_count[status]++;
      if (zero_retry) begin
        zero_retries++;
        zero_retry_tags.push_back(int'(cl_tag));
        pending_tags.push_back(int'(cl_tag));
        pending_returns.push_back(item.return_cycle);
        pending_leaves.push_back(cycle);
      end
      if (status == CORRECTED)
        corrected_cycles.push_back(cycle);
      if (item.extra) begin
        extra_lines++;
        if (status == RETRY)
          extra_retries++;
      end
      if (strict_latency && (status == CLEAN || status == ERASED || (status == RETRY && !zero_retry))) begin
        if (latency != CLEAN_LATENCY)
          fail($sformatf("tag %0d line %0d status %0d: full-rate latency %0d cycles, expected %0d", cl_tag, item.index, status,
                         latency, CLEAN_LATENCY));
        if (status == CLEAN && latency > clean_latency_max)
          clean_latency_max = latency;
      end
      if (delivered % 2000 == 0)
        note($sformatf("%0d lines delivered", delivered));
    endfunction

    function void patrol_restart();
      patrol_seen.delete();
      patrol_highest = -1;
      for (int slot = 0; slot < 64; slot++) begin
        slot_state[slot] = SLOT_FREE;
        slot_item[slot] = null;
      end
      pr_last = 0;
      pr_repeat_at = -1;
      sw_last = 0;
      sw_repeat_at = -1;
      last_request_cycle = -1;
      unrequested.delete();
      requested_since.delete();
      failing_line = null;
      drain_overdue = -1;
      for (int slot = 0; slot < 64; slot++) begin
        drain_ready_at[slot] = -1;
        drained_since[slot] = '0;
      end
    endfunction

    // Build the line that a patrol read returns
    function read_item patrol_line(int kind, logic [5:0] slot, logic sub, logic [1:0] rank, logic [4:0] bank,
                                             logic [17:0] row, logic [6:0] col);
      read_item item;
      int entry;
      int mark;
      item = new_line(sub, rank, bank, row_region(row));
      item.patrol = 1;
      item.slot = slot;
      item.tag = {1'b1, slot};
      item.row = row;
      item.col = col;
      item.lead = patrol_lead;
      item.gap = patrol_gap;
      mark = mark_of(item);
      entry = kind == PATROL_UNCORRECTABLE ? pick_case(UNCORRECTABLE, mark) : -1;
      if (kind == PATROL_UNCORRECTABLE && entry < 0)
        kind = PATROL_SINGLE;
      case (kind)
        PATROL_SINGLE: begin
          add_errors(item, 0, 1, mark);
          add_errors(item, 1, 1, mark);
        end
        PATROL_DEVICE: begin
          if (mark >= 0) begin
            fail_device(item, mark);
            add_errors(item, random_below(2), 1, mark);
          end else begin
            fail_device(item, random_below(10));
          end
        end
        PATROL_MARKED:
          fail_device(item, mark >= 0 ? mark : random_below(10));
        default: ;
      endcase
      settle(item);
      if (entry >= 0) begin
        item.line = cases[entry][1159:520];
        item.expected = cases[entry][511:0];
        item.received = line_data(item.line);
        item.allowed = 5'b11000;
        item.parked = park_failures;
      end
      return item;
    endfunction

    function int pick_case(int status, int mark);
      int choices[$];
      for (int entry = 0; entry < case_count; entry++)
        if (case_status(entry) == status && case_mark(entry) == mark)
          choices.push_back(entry);
      if (choices.size() == 0)
        return -1;
      return choices[random_below(choices.size())];
    endfunction

    function int next_patrol_kind();
      int kind;
      if (patrol_kind_queue.size() > 0)
        return patrol_kind_queue.pop_front();
      if (patrol_default_kind >= 0)
        return patrol_default_kind;
      kind = patrol_kind_cycle;
      patrol_kind_cycle = (patrol_kind_cycle + 1) % 5;
      if (test_name == "patrol")
        return kind;
      return PATROL_SINGLE;
    endfunction

    // A patrol request has been taken on pr_*
    function void patrol_request();
      read_item item;
      read_item old;
      logic [5:0] slot;
      longint address;
      slot = pr_tag;
      old = slot_item[slot];
      address = longint'({pr_row, pr_sub, pr_rank, pr_bank, pr_col});
      if (order_checks)
        check_request(slot, slot_state[slot] == SLOT_FREE, address);
      drain_ready_at[slot] = -1;
      if (patrol_open(slot) && {pr_row, pr_sub, pr_rank, pr_bank, pr_col} != {old.row, old.sub, old.rank, old.bank, old.col})
        patrol_failed(slot);
      if (slot_state[slot] == SLOT_FREE) begin
        // every allocation takes the next address, and at most 64 can wait to be taken
        if (patrol_seen.exists(address))
          fail($sformatf("patrol address row %0d sub %0d rank %0d bank %0d col %0d requested twice", pr_row, pr_sub, pr_rank,
                         pr_bank, pr_col));
        else if (address > patrol_highest + 64)
          fail($sformatf("patrol address row %0d sub %0d rank %0d bank %0d col %0d skips ahead of %0d", pr_row, pr_sub, pr_rank,
                         pr_bank, pr_col, patrol_highest));
        patrol_seen[address] = 1;
        if (address > patrol_highest)
          patrol_highest = address;
        item = patrol_line(address == failing_address ? PATROL_UNCORRECTABLE : next_patrol_kind(), slot, pr_sub, pr_rank,
                           pr_bank, pr_row, pr_col);
        if (address == failing_address)
          failing_line = item;
        patrol_allocations++;
        if (patrol_allocations_left > 0)
          patrol_allocations_left--;
      end else if (slot_state[slot] == SLOT_RETURNED && old.allowed[RETRY]) begin
        if ({pr_row, pr_sub, pr_rank, pr_bank, pr_col} != {old.row, old.sub, old.rank, old.bank, old.col})
          fail($sformatf("slot %0d requested again with another address", slot));
        item = new_line(old.sub, old.rank, old.bank, old.region);
        item.patrol = 1;
        item.slot = slot;
        item.tag = old.tag;
        item.row = old.row;
        item.col = old.col;
        item.line = old.line;
        item.expected = old.expected;
        item.received = old.received;
        item.errors = old.errors;
        item.allowed = old.allowed;
        item.lead = patrol_lead;
        item.gap = patrol_gap;
        patrol_reissues++;
        note($sformatf("patrol slot %0d requested again after a retry", slot));
      end else begin
        fail($sformatf("pr_ request for slot %0d, which is still outstanding", slot));
        return;
      end
      slot_state[slot] = SLOT_ASKED;
      slot_item[slot] = item;
      hint_queue.push_back(item);
    endfunction

    // A patrol line has gone out on rr_*
    function void patrol_returned(read_item item);
      if (slot_item[item.slot] != item)
        return;
      if (item.allowed[CORRECTED] || item.allowed[RETRY]) begin
        slot_state[item.slot] = SLOT_RETURNED;
        if (item.allowed[CORRECTED] || item.allowed[UNCORRECTABLE]) begin
          drain_ready_at[item.slot] = cycle + FAILURE_SETTLE;
          drained_since[item.slot] = '0;
        end
        return;
      end
      slot_state[item.slot] = SLOT_FREE;
      if (item.allowed[ERASED])
        patrol_erased++;
    endfunction

    function logic [31:0] patrol_log_of(read_item item);
      return {1'b1, item.sub, item.rank, item.bank, item.row, item.col[6:2]};
    endfunction

    // An uncorrectable patrol line that was not requested again got class 3. PATROL_LOG keeps the first such line
    // after a clear of STATUS.patrol_uncorrectable. The bench learns of a failure late and in slot order, so an
    // earlier return since the clear displaces the line it logged.
    function void patrol_failed(logic [5:0] slot);
      read_item item;
      item = slot_item[slot];
      slot_state[slot] = SLOT_FREE;
      patrol_uncorrectable++;
      if (!patrol_status || (item.return_cycle < patrol_log_return && item.return_cycle > patrol_clear_cycle)) begin
        last_patrol_log = patrol_log_of(item);
        patrol_log_return = item.return_cycle;
      end
      patrol_status = 1;
    endfunction

    function bit patrol_open(int slot);
      return slot_state[slot] == SLOT_RETURNED && slot_item[slot].allowed[UNCORRECTABLE];
    endfunction

    // Check a request against the round-robin order. Allocation follows the address, so an address below a requested
    // one was allocated first and waits from that request on. No slot may be requested twice while it waits.
    function void check_request(logic [5:0] slot, bit fresh, longint address);
      int entry;
      longint oldest;
      int passed;
      if (last_request_cycle >= 0 && cycle - last_request_cycle < REQUEST_SPACING)
        fail($sformatf("patrol requests taken %0d cycles apart", cycle - last_request_cycle));
      if (last_request_cycle < 0 && slot != 0)
        fail($sformatf("first patrol request after the core reset took slot %0d, expected slot 0", slot));
      last_request_cycle = cycle;

      // drop the requested address, then count this slot against every address still waiting
      entry = 0;
      passed = 0;
      while (entry < unrequested.size()) begin
        if (fresh && unrequested[entry] == address) begin
          unrequested.delete(entry);
          requested_since.delete(entry);
        end else if (requested_since[entry][slot]) begin
          if (passed == 0)
            oldest = unrequested[entry];
          passed++;
          unrequested.delete(entry);
          requested_since.delete(entry);
        end else begin
          requested_since[entry][slot] = 1'b1;
          entry++;
        end
      end
      if (passed > 0)
        fail($sformatf("patrol address %0d and %0d more still wait while slot %0d is requested a second time (address %0d)",
                       oldest, passed - 1, slot, address));

      // addresses skipped by this one were allocated before it
      if (fresh)
        for (longint skipped = patrol_highest + 1; skipped < address; skipped++) begin
          unrequested.push_back(skipped);
          requested_since.push_back(64'd1 << slot);
        end
    endfunction

    // Check a drain against the round-robin order: no slot is drained twice while another slot waits for the drain.
    // An uncorrectable slot is drained without an offer, so its lapse is only noted here and judged on STATUS.
    function void check_drain(logic [5:0] slot);
      int passed;
      passed = 0;
      for (int waiting = 0; waiting < 64; waiting++) begin
        if (waiting == slot || drain_ready_at[waiting] < 0 || drain_ready_at[waiting] > cycle)
          continue;
        if (!drained_since[waiting][slot]) begin
          drained_since[waiting][slot] = 1'b1;
          continue;
        end
        if (slot_item[waiting].allowed[UNCORRECTABLE]) begin
          if (drain_overdue < 0)
            drain_overdue = cycle;
        end else begin
          if (passed == 0)
            fail($sformatf("scrub slot %0d offered a second time while slot %0d has waited for the drain since cycle %0d", slot,
                           waiting, drain_ready_at[waiting]));
          passed++;
        end
        drain_ready_at[waiting] = -1;
      end
      if (passed > 1)
        note($sformatf("%0d more slots waited for the drain", passed - 1));
      drain_ready_at[slot] = -1;
    endfunction

    // Cycles with a credit available from cycle first to cycle last
    function int credit_cycles(int first, int last);
      if (!credit_sum.exists(first) || !credit_sum.exists(last))
        return last - first;
      return credit_sum[last] - credit_sum[first];
    endfunction

    function bit tag_between(int low, int tag, int high);
      if (low < high)
        return tag > low && tag < high;
      return tag > low || tag < high;
    endfunction

    // Check the retry lines of the pending map against its rules. A tag joins the map at the latest CLEAN_LATENCY
    // cycles after its return, and it reaches cl_* at most QUEUE_LAG cycles after the map gives it up.
    function void check_pending_departures();
      int count;
      int joined;
      int earliest;
      int start;
      int previous;
      int late;
      int slow;
      int skipped;
      late = 0;
      slow = 0;
      skipped = 0;
      count = pending_tags.size();
      for (int line = 0; line < count; line++) begin
        joined = pending_returns[line] + CLEAN_LATENCY;
        if (credit_cycles(joined, pending_leaves[line]) > PENDING_LIMIT) begin
          if (late == 0)
            fail($sformatf("pending tag %0d left at cycle %0d, %0d cycles with a credit after it joined the map", pending_tags[line],
                           pending_leaves[line], credit_cycles(joined, pending_leaves[line])));
          late++;
        end

        // the map has held a tag since the earliest join among the tags still to leave
        earliest = joined;
        for (int later = line + 1; later < count; later++)
          if (pending_returns[later] + CLEAN_LATENCY < earliest)
            earliest = pending_returns[later] + CLEAN_LATENCY;
        start = line > 0 && pending_leaves[line - 1] > earliest ? pending_leaves[line - 1] : earliest;
        if (credit_cycles(start, pending_leaves[line]) > PENDING_WAIT + QUEUE_LAG) begin
          if (slow == 0)
            fail($sformatf("pending tag %0d left at cycle %0d, %0d cycles with a credit after cycle %0d, from which the map held a tag and gave none",
                           pending_tags[line], pending_leaves[line], credit_cycles(start, pending_leaves[line]), start));
          slow++;
        end

        // no tag that waited lies between the last tag out and this one
        if (line == 0)
          continue;
        previous = pending_tags[line - 1];
        for (int later = line + 1; later < count; later++)
          if (pending_returns[later] + CLEAN_LATENCY + QUEUE_LAG < pending_leaves[line]
              && tag_between(previous, pending_tags[later], pending_tags[line])) begin
            if (skipped == 0)
              fail($sformatf("pending tag %0d left after tag %0d, though tag %0d, between them in round-robin order, waited from cycle %0d",
                             pending_tags[line], previous, pending_tags[later], pending_returns[later] + CLEAN_LATENCY));
            skipped++;
            break;
          end
      end
      if (late + slow + skipped > 0)
        note($sformatf("of %0d pending tags, %0d left late, %0d after a long gap, %0d out of round-robin order", count, late, slow,
                       skipped));
    endfunction

    // A scrub write has been taken on sw_*
    function void scrub_write();
      read_item item;
      item = slot_item[sw_tag];
      if (slot_state[sw_tag] != SLOT_RETURNED || !item.allowed[CORRECTED]) begin
        fail($sformatf("sw_ write for slot %0d, which holds no corrected line", sw_tag));
        return;
      end
      if ({sw_row, sw_sub, sw_rank, sw_bank, sw_col} != {item.row, item.sub, item.rank, item.bank, item.col})
        fail($sformatf("sw_ write for slot %0d to row %0d sub %0d rank %0d bank %0d col %0d, read from row %0d sub %0d rank %0d bank %0d col %0d",
                       sw_tag, sw_row, sw_sub, sw_rank, sw_bank, sw_col, item.row, item.sub, item.rank, item.bank, item.col));
      if (sw_data != item.expected)
        fail($sformatf("sw_data of slot %0d differs from beat %0d", sw_tag, first_difference(sw_data, item.expected)));
      slot_state[sw_tag] = SLOT_FREE;
      patrol_writes++;
      scrub_cycles.push_back(cycle);
    endfunction

    function bit ready_now(int mode);
      if (mode == READY_ALWAYS)
        return 1;
      if (mode == READY_RANDOM)
        return random_below(2) == 0;
      if (mode == READY_SPARSE)
        return random_below(50) == 0;
      return 0;
    endfunction

    function bit is_reissue();
      return slot_state[pr_tag] == SLOT_RETURNED && slot_item[pr_tag].allowed[RETRY];
    endfunction

    // Watch the one-cycle offers on pr_* and sw_*, which repeat two cycles later until taken
    function void watch_patrol();
      bit ready;
      logic [38:0] offer;
      logic [550:0] write;
      offer = {pr_tag, pr_sub, pr_rank, pr_bank, pr_row, pr_col};
      if (pr_valid && pr_last)
        fail("pr_valid high in two consecutive cycles");
      if (pr_repeat_at == cycle && (!pr_valid || offer != pr_held))
        fail("pr_* offer not repeated two cycles after it was refused");
      if (pr_valid && is_reissue())
        ready = pr_ready_mode == READY_RANDOM ? ready_now(READY_RANDOM) : 1'b1;
      else
        ready = ready_now(pr_ready_mode) && patrol_allocations_left > 0;
      if (trace && pr_valid)
        note($sformatf("pr_ offer slot %0d col %0d bank %0d, state %0d, %s", pr_tag, pr_col, pr_bank, slot_state[pr_tag],
                       ready ? "taken" : "refused"));
      if (pr_valid && ready)
        patrol_request();
      if (pr_valid && !ready) begin
        pr_repeat_at = cycle + 2;
        pr_held = offer;
      end
      pr_last = pr_valid;
      pins.pr_ready = ready;

      write = {sw_tag, sw_sub, sw_rank, sw_bank, sw_row, sw_col, sw_data};
      ready = ready_now(sw_ready_mode);
      if (sw_valid && sw_last)
        fail("sw_valid high in two consecutive cycles");
      if (sw_repeat_at == cycle && (!sw_valid || write != sw_held))
        fail("sw_* offer not repeated two cycles after it was refused");
      if (order_checks && sw_valid && sw_repeat_at != cycle)
        check_drain(sw_tag);
      if (trace && sw_valid)
        note($sformatf("sw_ offer slot %0d, %s", sw_tag, ready ? "taken" : "refused"));
      if (sw_valid && ready)
        scrub_write();
      if (sw_valid && !ready) begin
        sw_repeat_at = cycle + 2;
        sw_held = write;
      end
      sw_last = sw_valid;
      pins.sw_ready = ready;
    endfunction

    // Work of one core cycle, at the falling edge
    function void core_cycle();
      if (cycle >= quiet_from && cycle <= quiet_to && (cl_valid || pr_valid || sw_valid))
        fail($sformatf("output valid during core reset (cl %0b pr %0b sw %0b)", cl_valid, pr_valid, sw_valid));
      if (monitors_on) begin
        count_credits();
        if (order_checks) begin
          credit_running += credits > 0 ? 1 : 0;
          credit_sum[cycle] = credit_running;
        end
        if (cl_valid)
          check_line();
      end
      if (drivers_on) begin
        drive_credit();
        drive_return();
        drive_hint();
      end
      if (monitors_on && drivers_on)
        watch_patrol();
    endfunction

    // Wait until the falling-edge work of the next core cycle is done. This counts instead of using a named
    // event, because Verilator can still show an event as triggered to a task that starts waiting later.
    task next_cycle();
      int seen;
      seen = ticks;
      wait (ticks != seen);
    endtask

    task wait_cycles(int count);
      repeat (count) next_cycle();
    endtask

    // Register access, four-phase on reg_clk
    task reg_access(bit write, logic [15:0] address, logic [31:0] wdata, output logic [31:0] rdata);
      int waited;
      @(negedge reg_clk);
      pins.rg_write = write;
      pins.rg_addr = address;
      pins.rg_wdata = wdata;
      pins.rg_req = 1'b1;
      request_ps = reg_fall_ps();
      waited = 0;
      do begin
        @(negedge reg_clk);
        waited++;
        if (waited > REG_TIMEOUT) begin
          fail($sformatf("no rg_ack for address 0x%04h", address));
          finish_run();
        end
      end while (!rg_ack);
      ack_cycle = cycle;
      rdata = rg_rdata;
      pins.rg_req = 1'b0;
      if (write && address[15:2] == REG_STATUS[15:2] && wdata[2]) begin
        patrol_status = 0;
        patrol_clear_cycle = cycle;
      end
      pins.rg_write = random32() & 1;
      pins.rg_addr = 16'(random32());
      pins.rg_wdata = random32();
      waited = 0;
      do begin
        @(negedge reg_clk);
        waited++;
        if (waited > REG_TIMEOUT) begin
          fail($sformatf("rg_ack stays high after address 0x%04h", address));
          finish_run();
        end
      end while (rg_ack);
    endtask

    task reg_write(logic [15:0] address, logic [31:0] value);
      logic [31:0] unused;
      reg_access(1'b1, address, value, unused);
    endtask

    task reg_read(logic [15:0] address, output logic [31:0] value);
      reg_access(1'b0, address, 32'h0, value);
    endtask

    task reg_expect(logic [15:0] address, logic [31:0] expected, string what);
      logic [31:0] value;
      reg_read(address, value);
      if (value !== expected)
        fail($sformatf("%s (0x%04h) reads 0x%08h, expected 0x%08h", what, address, value, expected));
    endtask

    function logic [15:0] mark_address(logic sub, logic [1:0] rank, logic [4:0] bank, logic [2:0] region);
      return (sub ? REG_MARK1 : REG_MARK0) + 16'({rank, bank, region[2], 2'b00});
    endfunction

    function logic [15:0] count_address(logic sub, logic [1:0] rank, logic [4:0] bank);
      return (sub ? REG_COUNT1 : REG_COUNT0) + 16'({rank, bank, 3'b000});
    endfunction

    // Write one region's mark byte, keeping the other three
    task set_mark(logic sub, logic [1:0] rank, logic [4:0] bank, logic [2:0] region, int device);
      logic [31:0] word;
      reg_read(mark_address(sub, rank, bank, region), word);
      word[8 * region[1:0] +: 8] = device < 0 ? 8'h00 : {1'b1, 3'b000, 4'(device)};
      reg_write(mark_address(sub, rank, bank, region), word);
      marks[mark_index(sub, rank, bank, region)] = device;
    endtask

    // Read a mark word and compare it with the mirror
    task check_marks(logic sub, logic [1:0] rank, logic [4:0] bank, logic region_high);
      logic [31:0] word;
      logic [31:0] expected;
      int device;
      for (int low = 0; low < 4; low++) begin
        device = marks[mark_index(sub, rank, bank, {region_high, 2'(low)})];
        expected[8 * low +: 8] = device < 0 ? 8'h00 : {1'b1, 3'b000, 4'(device)};
      end
      reg_read(mark_address(sub, rank, bank, {region_high, 2'b00}), word);
      if (word !== expected)
        fail($sformatf("mark word sub %0d rank %0d bank %0d region[2] %0d reads 0x%08h, expected 0x%08h", sub, rank, bank, region_high,
                       word, expected));
    endtask

    task read_counters(logic sub, logic [1:0] rank, logic [4:0] bank, output logic [63:0] value);
      reg_read(count_address(sub, rank, bank), value[31:0]);
      reg_read(count_address(sub, rank, bank) + 16'd4, value[63:32]);
    endtask

    function int counter_of(logic [63:0] value, int device);
      return int'(value[6 * device +: 6]);
    endfunction

    // Reset both domains and wait for the init sweep
    task start_block();
      pins.core_rst_n = 1'b0;
      pins.reg_rst_n = 1'b0;
      pins.rr_valid = 1'b0;
      pins.rr_tag = '0;
      pins.rr_data = '0;
      pins.mh_valid = 1'b0;
      pins.mh_tag = '0;
      pins.mh_sub = 1'b0;
      pins.mh_rank = '0;
      pins.mh_bank = '0;
      pins.mh_row_region = '0;
      pins.cl_credit = 1'b0;
      pins.pr_ready = 1'b0;
      pins.sw_ready = 1'b0;
      pins.rg_req = 1'b0;
      pins.rg_write = 1'b0;
      pins.rg_addr = '0;
      pins.rg_wdata = '0;
      pins.scan_en = 1'b0;
      pins.scan_in = '0;
      quiet_from = CORE_RESET_EDGE;
      clear_core_state();
      repeat (4) @(negedge reg_clk);
      pins.reg_rst_n = 1'b1;
      wait_cycles(4);
      core_release();
      drivers_on = 1;
      monitors_on = 1;
      wait_init_done();
    endtask

    task wait_init_done();
      logic [31:0] value;
      int polls;
      polls = 0;
      do begin
        reg_read(REG_STATUS, value);
        polls++;
        if (polls > 50) begin
          fail("STATUS.init_done never rises");
          finish_run();
        end
      end while (!value[0]);
      note($sformatf("init sweep done after %0d STATUS reads", polls));
    endtask

    // Forget everything the core held
    function void clear_core_state();
      hint_queue.delete();
      return_queue.delete();
      for (int tag = 0; tag < 64; tag++) begin
        outstanding[tag] = null;
        freed_at[tag] = -1;
      end
      for (int index = 0; index < 2048; index++)
        marks[index] = -1;
      last_hint[0] = -10;
      last_hint[1] = -10;
      last_return = cycle;
      credits = CREDITS;
      credit_due.delete();
      credit_pulses.delete();
      credits_held = 0;
      extra_credit_seen = 0;
      for (int status = 0; status < 5; status++)
        status_count[status] = 0;
      patrol_restart();
      patrol_writes = 0;
      patrol_erased = 0;
      patrol_uncorrectable = 0;
      patrol_reissues = 0;
      last_patrol_log = '0;
      patrol_status = 0;
      patrol_log_return = 0;
      patrol_clear_cycle = cycle;
      pending_tags.delete();
      pending_returns.delete();
      pending_leaves.delete();
    endfunction

    function bit slots_busy();
      for (int slot = 0; slot < 64; slot++)
        if (slot_state[slot] == SLOT_ASKED || (slot_state[slot] == SLOT_RETURNED && slot_item[slot].allowed[CORRECTED]))
          return 1;
      return 0;
    endfunction

    function int lines_outstanding();
      int count;
      count = 0;
      for (int tag = 0; tag < 64; tag++)
        if (outstanding[tag] != null)
          count++;
      return count;
    endfunction

    // Wait until every planned line has come back
    task drain(int limit, bit with_patrol);
      int waited;
      waited = 0;
      while (hint_queue.size() > 0 || return_queue.size() > 0 || lines_outstanding() > 0 || (with_patrol && slots_busy())) begin
        next_cycle();
        waited++;
        if (waited > limit) begin
          for (int tag = 0; tag < 64; tag++)
            if (outstanding[tag] != null)
              fail($sformatf("tag %0d (line %0d, returned %0b) never came back", tag, outstanding[tag].index, outstanding[tag].returned));
          for (int slot = 0; slot < 64; slot++)
            if (with_patrol && slot_state[slot] != SLOT_FREE)
              fail($sformatf("patrol slot %0d left in state %0d", slot, slot_state[slot]));
          fail($sformatf("not drained after %0d cycles", limit));
          finish_run();
        end
      end
      wait_cycles(20);
      for (int slot = 0; slot < 64; slot++)
        if (patrol_open(slot))
          patrol_failed(6'(slot));
    endtask

    // Stop allocation and take every offer until the patrol is idle, because a refused offer blocks higher slots
    task patrol_quiesce(int kind);
      patrol_default_kind = kind;
      reg_write(REG_CONTROL, 32'h0);
      pr_ready_mode = READY_ALWAYS;
      patrol_allocations_left = 1 << 30;
      patrol_idle();
      drain(6000, 1);
      pr_ready_mode = READY_NEVER;
      patrol_default_kind = -1;
    endtask

    // Enable the patrol, giving lines of one kind once the queued kinds run out
    task patrol_start(int kind);
      patrol_default_kind = kind;
      reg_write(REG_CONTROL, 32'h1);
    endtask

    task patrol_idle();
      int quiet;
      quiet = 0;
      while (quiet < 60) begin
        next_cycle();
        quiet = (pr_valid || hint_queue.size() > 0 || return_queue.size() > 0) ? 0 : quiet + 1;
      end
    endtask

    // Keep the hint queue topped up
    task feed(read_item item);
      while (hint_queue.size() >= 12)
        next_cycle();
      hint_queue.push_back(item);
    endtask

    // Compare the status counters with the lines seen
    task check_counters(bit with_retry);
      reg_expect(REG_ERASED_COUNT, 32'(status_count[ERASED] + patrol_erased), "ERASED_COUNT");
      reg_expect(REG_CORRECTED_COUNT, 32'(status_count[CORRECTED] + patrol_writes), "CORRECTED_COUNT");
      reg_expect(REG_UNCORRECTABLE_COUNT, 32'(status_count[UNCORRECTABLE] + patrol_uncorrectable), "UNCORRECTABLE_COUNT");
      if (with_retry)
        reg_expect(REG_RETRY_COUNT, 32'(status_count[RETRY] + patrol_reissues), "RETRY_COUNT");
      note($sformatf("status counts 0..4: %0d %0d %0d %0d %0d, patrol erased %0d written %0d uncorrectable %0d retried %0d",
                     status_count[0], status_count[1], status_count[2], status_count[3], status_count[4], patrol_erased,
                     patrol_writes, patrol_uncorrectable, patrol_reissues));
    endtask

    task check_no_extra_credit();
      logic [31:0] value;
      reg_read(REG_STATUS, value);
      if (value[1] && !extra_credit_seen)
        fail("STATUS.extra_credit set, though every credit answered a line");
    endtask

    // Mark one device over a few banks of a rank in both subchannels
    task mark_rank(logic [1:0] rank, int banks, int device);
      for (int sub = 0; sub < 2; sub++)
        for (int bank = 0; bank < banks; bank++)
          for (int high = 0; high < 2; high++) begin
            reg_write(mark_address(sub[0], rank, 5'(bank), {high[0], 2'b00}), {4{1'b1, 3'b000, 4'(device)}});
            for (int low = 0; low < 4; low++)
              marks[mark_index(sub[0], rank, 5'(bank), {high[0], 2'(low)})] = device;
          end
    endtask

    function read_item workload_line(int index, logic [1:0] rank, int banks, int device, bit extra);
      read_item item;
      item = new_line(index[0], rank, 5'(random_below(banks)), 3'(random_below(8)));
      fail_device(item, device);
      if (extra) begin
        add_errors(item, random_below(2), 1, device);
        item.extra = 1;
      end
      settle(item);
      return item;
    endfunction

    task load_cases();
      for (int entry = 0; entry < CASE_ENTRIES; entry++)
        cases[entry] = '1;
      $readmemh("tests/cases/decode_cases.hex", cases);
      case_count = 0;
      while (case_count < CASE_ENTRIES && cases[case_count] !== '1)
        case_count++;
      note($sformatf("%0d decode cases read", case_count));
      for (int entry = 0; entry < case_count; entry++)
        if (case_status(entry) == CLEAN && (syndromes(cases[entry][1159:520], 0) != 0 || syndromes(cases[entry][1159:520], 1) != 0))
          fail($sformatf("case %0d is clean but has syndromes", entry));
    endtask

    // Check the bench's own encoder
    task check_encoder();
      read_item item;
      item = new_line(0, 0, 0, 0);
      if (syndromes(item.line, 0) != 0 || syndromes(item.line, 1) != 0)
        $fatal(1, "bench encoder gives a line with syndromes");
      flip(item, 1, 9, 3);
      if (syndromes(item.line, 1) == 0)
        $fatal(1, "bench syndromes miss an error");
    endtask

    // Mark words as the mirror holds them
    function logic [15:0] mark_word_address(logic sub, logic [7:0] index);
      return (sub ? REG_MARK1 : REG_MARK0) + 16'({index, 2'b00});
    endfunction

    function logic [31:0] mark_word(logic sub, logic [7:0] index);
      logic [31:0] word;
      int device;
      for (int low = 0; low < 4; low++) begin
        device = marks[int'({sub, index, 2'(low)})];
        word[8 * low +: 8] = device < 0 ? 8'h00 : {1'b1, 3'b000, 4'(device)};
      end
      return word;
    endfunction

    function void mirror_mark_word(logic sub, logic [7:0] index, logic [31:0] word);
      for (int low = 0; low < 4; low++)
        marks[int'({sub, index, 2'(low)})] = word[8 * low + 7] && word[8 * low +: 4] <= 4'd9 ? int'(word[8 * low +: 4]) : -1;
    endfunction

    function logic [31:0] random_mark_word();
      logic [31:0] word;
      for (int low = 0; low < 4; low++)
        word[8 * low +: 8] = random_below(4) == 0 ? 8'h00 : {1'b1, 3'b000, 4'(random_below(10))};
      return word;
    endfunction

    task put_mark_word(logic sub, logic [7:0] index, logic [31:0] word);
      reg_write(mark_word_address(sub, index), word);
      mirror_mark_word(sub, index, word);
    endtask

    // Keep the trial regions out of the rank and bank pairs that the other learning checks read
    function bit trial_word_reserved(int index);
      int pair;
      pair = index >> 1;
      return pair inside {2 * 32 + 5, 2 * 32 + 6, 3 * 32 + 9, 1 * 32 + 7, 0 * 32 + 12, 2 * 32 + 20,
                          int'({COUNT_RANK, COUNT_BANK}), int'(SCRATCH_INDEX) >> 1};
    endfunction

    function void next_trial_word(logic sub);
      trial_byte[sub] = 0;
      do
        trial_word[sub]++;
      while (trial_word_reserved(trial_word[sub]));
      if (trial_word[sub] > 255)
        $fatal(1, "bench ran out of fresh mark words on subchannel %0d", sub);
    endfunction

    // Learn a mark in a fresh region while a register access to the same mark table lands near the mark's
    // write. The access starts a fixed number of reg_clk edges after the line is planned, so each step of
    // the hint lead moves the mark one core cycle against the access.
    task mark_trial(logic sub, int kind, int lead);
      read_item item;
      logic [7:0] index;
      int low;
      int device;
      logic [31:0] previous;
      logic [31:0] learned;
      logic [31:0] written;
      logic [31:0] value;
      bit good;

      // pick a fresh region, in a word of its own for a write to the same word
      if (kind == WRITE_SAME && trial_byte[sub] != 0)
        next_trial_word(sub);
      index = 8'(trial_word[sub]);
      low = kind == WRITE_SAME ? random_below(4) : trial_byte[sub];
      device = random_below(10);
      previous = mark_word(sub, index);
      learned = previous;
      learned[8 * low +: 8] = {1'b1, 3'b000, 4'(device)};

      // one spaced line never finds the slow path full
      item = new_line(sub, index[7:6], index[5:1], {index[0], 2'(low)});
      fail_device(item, device);
      settle(item);
      item.allowed = 5'b00100;
      item.lead = lead;

      @(negedge reg_clk);
      hint_queue.push_back(item);
      repeat (TRIAL_REG_EDGES) @(negedge reg_clk);
      case (kind)
        WRITE_OTHER: begin
          scratch_word[sub] = random_mark_word();
          reg_write(mark_word_address(sub, SCRATCH_INDEX), scratch_word[sub]);
        end
        READ_OTHER:
          reg_expect(mark_word_address(sub, SCRATCH_INDEX), scratch_word[sub],
                     $sformatf("MARK%0d word %0d beside a mark learned in word %0d", sub, SCRATCH_INDEX, index));
        WRITE_SAME: begin
          written = random_mark_word();
          written[8 * low +: 8] = random_below(2) == 0 ? 8'h00 : {1'b1, 3'b000, 4'((device + 1 + random_below(9)) % 10)};
          reg_write(mark_word_address(sub, index), written);
        end
        default: begin
          reg_read(mark_word_address(sub, index), value);
          if (value !== previous && value !== learned)
            fail($sformatf("MARK%0d word %0d reads 0x%08h while device %0d is learned, expected 0x%08h or 0x%08h", sub, index,
                           value, device, previous, learned));
        end
      endcase
      drain(2000, 0);

      // check the word once the mark is written
      reg_read(mark_word_address(sub, index), value);
      if (kind == WRITE_SAME) begin
        learned = written;
        if (!written[8 * low + 7])
          learned[8 * low +: 8] = {1'b1, 3'b000, 4'(device)};
        good = value === written || value === learned;
        if (!good && written == learned)
          fail($sformatf("MARK%0d word %0d reads 0x%08h after writing 0x%08h beside a mark of device %0d in byte %0d", sub, index,
                         value, written, device, low));
        else if (!good)
          fail($sformatf("MARK%0d word %0d reads 0x%08h after writing 0x%08h beside a mark of device %0d in byte %0d, expected it with or without the mark",
                         sub, index, value, written, device, low));
      end else begin
        good = value === learned;
        if (!good)
          fail($sformatf("MARK%0d word %0d reads 0x%08h after a mark of device %0d in byte %0d, expected 0x%08h", sub, index, value,
                         device, low, learned));
      end
      mirror_mark_word(sub, index, good ? value : learned);
      if (kind == WRITE_SAME || trial_byte[sub] == 3)
        next_trial_word(sub);
      else
        trial_byte[sub]++;
    endtask

    // Send three lines per subchannel that make every device of the counting word count once
    task count_round(int round);
      read_item item;
      int device;
      for (int sub = 0; sub < 2; sub++)
        for (int group = 0; group < 3; group++) begin
          item = new_line(sub[0], COUNT_RANK, COUNT_BANK, COUNT_REGION);
          for (int member = 0; member < 4 && 4 * group + member < 10; member++) begin
            device = (4 * group + member + round) % 10;
            add_device_errors(item, member / 2, device, 2);
            if (count_expected[sub][device] < 63)
              count_expected[sub][device]++;
          end
          settle(item);
          item.allowed = 5'b00100;
          item.gap = iterative_cycles + 2;
          feed(item);
        end
      drain(2000, 0);
      wait_cycles(20);
    endtask

    task check_count_words(string when);
      logic [63:0] counters;
      for (int sub = 0; sub < 2; sub++) begin
        read_counters(sub[0], COUNT_RANK, COUNT_BANK, counters);
        for (int device = 0; device < 10; device++)
          if (counter_of(counters, device) != count_expected[sub][device])
            fail($sformatf("subchannel %0d device %0d counter is %0d %s, expected %0d", sub, device, counter_of(counters, device),
                           when, count_expected[sub][device]));
        if (counters[63:60] != 4'h0)
          fail($sformatf("subchannel %0d counter word bits 63:60 read %0h %s", sub, counters[63:60], when));
      end
    endtask

    task preset_count_words(int value);
      logic [63:0] word;
      word = '0;
      for (int device = 0; device < 10; device++)
        word[6 * device +: 6] = 6'(value);
      for (int sub = 0; sub < 2; sub++) begin
        reg_write(count_address(sub[0], COUNT_RANK, COUNT_BANK), word[31:0]);
        reg_write(count_address(sub[0], COUNT_RANK, COUNT_BANK) + 16'd4, word[63:32]);
        for (int device = 0; device < 10; device++)
          count_expected[sub][device] = value;
      end
      check_count_words($sformatf("after writing %0d to every counter", value));
    endtask

    // Take one marked read on every patrol slot and hold the returns, so that all 64 slots are in use at once
    task fill_patrol_slots(logic sub, bit enable);
      int allocations;
      allocations = patrol_allocations;
      returns_held = 1;
      patrol_kind_queue.delete();
      repeat (64) patrol_kind_queue.push_back(PATROL_MARKED);
      patrol_allocations_left = 64;
      if (enable)
        patrol_start(PATROL_CLEAN);
      while (patrol_allocations < allocations + 64)
        next_cycle();
      while (hint_queue.size() > 0)
        next_cycle();
      wait_cycles(HINT_LEAD + 2);
      for (int slot = 0; slot < 64; slot++)
        if (slot_state[slot] != SLOT_ASKED || slot_item[slot].sub != sub || mark_of(slot_item[slot]) < 0)
          fail($sformatf("patrol slot %0d is not waiting with a marked read of subchannel %0d", slot, sub));
    endtask

    // Take count uncorrectable patrol reads, each followed by three clean ones so that no two share a PATROL_LOG
    // value, and park the uncorrectable returns until the bench times each one
    task hold_failures(int count);
      int first;
      first = patrol_allocations;
      patrol_kind_queue.delete();
      repeat (count) begin
        patrol_kind_queue.push_back(PATROL_UNCORRECTABLE);
        repeat (3) patrol_kind_queue.push_back(PATROL_CLEAN);
      end
      park_failures = 1;
      pr_ready_mode = READY_ALWAYS;
      patrol_allocations_left = 4 * count;
      patrol_start(PATROL_CLEAN);
      while (patrol_allocations < first + 4 * count)
        next_cycle();
      park_failures = 0;

      // stop allocation, so that no allocation holds the drain back in a timed cycle
      reg_write(REG_CONTROL, 32'h0);
      while (hint_queue.size() > 0 || return_queue.size() > count)
        next_cycle();
      wait_cycles(20);
      foreach (return_queue[entry])
        if (return_queue[entry].parked)
          parked_lines.push_back(return_queue[entry]);
      if (parked_lines.size() != count)
        fail($sformatf("%0d of %0d uncorrectable patrol lines parked", parked_lines.size(), count));
      note($sformatf("%0d uncorrectable patrol lines parked", parked_lines.size()));
    endtask

    function read_item next_parked();
      if (parked_lines.size() == 0) begin
        fail("bench ran out of parked uncorrectable patrol lines");
        finish_run();
      end
      return parked_lines.pop_front();
    endfunction

    // Put a parked line on rr_* in the falling-edge work of core cycle drive_cycle
    function void time_return(read_item item, int drive_cycle);
      for (int entry = 0; entry < return_queue.size(); entry++)
        if (return_queue[entry] == item) begin
          return_queue.delete(entry);
          break;
        end
      item.return_cycle = drive_cycle;
      return_queue.push_front(item);
    endfunction

    // Return one parked line now and wait for its class
    task send_failure(read_item item);
      time_return(item, cycle + 1);
      while (!item.returned)
        next_cycle();
      wait_cycles(FAILURE_SETTLE);
      if (!patrol_open(item.slot))
        fail($sformatf("patrol slot %0d was requested again after an uncorrectable line", item.slot));
      else
        patrol_failed(item.slot);
    endtask

    // Time of the reg_clk falling edge that follows rising edge reg_cycle. It is worked out from the clock's
    // definition, because $realtime in a class method gives whole nanoseconds in Verilator.
    function longint reg_fall_ps();
      return longint'(REG_START_NS * 1000.0) + longint'(REG_PERIOD_NS * 1000.0) * longint'(reg_cycle);
    endfunction

    // Core edge that a time in ps falls behind: edge k is the rising edge after which cycle reads k
    function int edge_after(longint at_ps, output longint rise_ps);
      longint first_ps;
      longint period_ps;
      longint index;
      first_ps = longint'((period_ns - core_high_ns) * 1000.0);
      period_ps = first_ps + longint'(core_high_ns * 1000.0);
      index = at_ps < first_ps ? 0 : (at_ps - first_ps) / period_ps + 1;
      rise_ps = first_ps + index * period_ps;
      return int'(index) + 1;
    endfunction

    // Write 1 to STATUS bits 1 and 2 while a parked uncorrectable line and an extra credit both reach STATUS at the
    // clear's edge plus offset. The write is started at a reg_clk edge whose crossing is at least EDGE_GUARD_PS from
    // any core edge, so the clear's edge follows from the request time alone.
    task timed_clear(read_item line, int offset, output bit line_kept, output bit credit_kept);
      longint now_ps;
      longint start_ps;
      longint crossing_ps;
      longint rise_ps;
      longint period_ps;
      int clear_edge;
      int event_edge;
      int return_drive;
      logic [31:0] log_before;
      logic [31:0] value;
      period_ps = longint'(period_ns * 1000.0);
      log_before = last_patrol_log;
      if (log_before == patrol_log_of(line))
        fail("bench picked a timed line with the PATROL_LOG value already held");

      // pick the request edge
      @(negedge reg_clk);
      now_ps = reg_fall_ps();
      start_ps = now_ps;
      do begin
        start_ps += longint'(REG_PERIOD_NS * 1000.0);
        crossing_ps = start_ps + longint'(REG_PERIOD_NS * 1500.0);
        clear_edge = edge_after(crossing_ps, rise_ps) + CLEAR_EDGES;
        event_edge = clear_edge + offset;
        return_drive = event_edge - 1 - LOG_LATENCY;
      end while (rise_ps - crossing_ps < EDGE_GUARD_PS || crossing_ps - (rise_ps - period_ps) < EDGE_GUARD_PS
                 || return_drive < cycle + 4 || event_edge - 1 - CREDIT_LATENCY < cycle + 4);
      if (credit_due.size() > 0)
        fail("a credit is due during a timed clear");
      time_return(line, return_drive);
      probe_credit_at = event_edge - 1 - CREDIT_LATENCY;

      // request one reg_clk period after this wait ends
      while (reg_fall_ps() < start_ps - longint'(REG_PERIOD_NS * 1000.0))
        @(negedge reg_clk);
      reg_write(REG_STATUS, 32'h6);
      if (request_ps != start_ps)
        fail($sformatf("STATUS write requested at %0d ps, planned for %0d ps", request_ps, start_ps));
      if (!line.returned || line.return_cycle != return_drive)
        fail($sformatf("patrol line of slot %0d not sampled at core edge %0d", line.slot, return_drive + 1));
      while (cycle < event_edge + FAILURE_SETTLE)
        next_cycle();
      probe_credit_at = -1;

      // read back the sticky bits and the log
      reg_read(REG_STATUS, value);
      line_kept = value[2];
      credit_kept = value[1];
      slot_state[line.slot] = SLOT_FREE;
      patrol_uncorrectable++;
      if (line_kept) begin
        last_patrol_log = patrol_log_of(line);
        patrol_log_return = line.return_cycle;
      end
      patrol_status = line_kept;
      if (credit_kept != (offset >= 0))
        fail($sformatf("extra credit %0d edges from the STATUS clear at core edge %0d left extra_credit %0b", offset, clear_edge,
                       credit_kept));
      if (line_kept != credit_kept)
        fail($sformatf("uncorrectable patrol line %0d edges from the STATUS clear left patrol_uncorrectable %0b, extra credit on its edge left extra_credit %0b",
                       offset, line_kept, credit_kept));
      reg_expect(REG_PATROL_LOG, line_kept ? patrol_log_of(line) : log_before,
                 $sformatf("PATROL_LOG after a line %0d edges from the STATUS clear", offset));
      note($sformatf("line %0d edges from the clear at core edge %0d: STATUS 0x%08h", offset, clear_edge, value));
    endtask

    // tests


    task test_clean();
      read_item item;
      credit_delay_max = 3;

      note("isolated clean lines");
      for (int index = 0; index < 24; index++) begin
        item = new_line(index[0], 2'(random_below(4)), 5'(random_below(32)), 3'(random_below(8)));
        item.gap = 20;
        settle(item);
        feed(item);
      end
      drain(2000, 0);

      note("clean lines back to back");
      for (int index = 0; index < 400; index++) begin
        item = new_line(index[0], 2'(random_below(4)), 5'(random_below(32)), 3'(random_below(8)));
        settle(item);
        feed(item);
      end
      drain(2000, 0);

      note("marked regions with healthy and broken devices");
      set_mark(0, 2'd1, 5'd4, 3'd5, 7);
      set_mark(1, 2'd1, 5'd4, 3'd5, 9);
      for (int index = 0; index < 200; index++) begin
        item = new_line(index[0], 2'd1, 5'd4, 3'd5);
        if (index % 3 != 0)
          fail_device(item, index[0] ? 9 : 7);
        settle(item);
        feed(item);
      end
      drain(2000, 0);
      check_counters(1);
      check_no_extra_credit();
    endtask

    task test_workload();
      read_item item;
      int first_return;
      int window_lines;
      int device;
      device = 3;
      credit_delay_max = 2;
      mark_rank(2'd1, 4, device);

      note("patrol lines queued for scrub");
      reg_write(REG_PATROL_INTERVAL, 32'd4);
      patrol_gap = 12;
      pr_ready_mode = READY_ALWAYS;
      sw_ready_mode = READY_NEVER;
      reg_write(REG_CONTROL, 32'h3);
      while (patrol_allocations < 24)
        next_cycle();
      reg_write(REG_CONTROL, 32'h2);
      patrol_idle();
      note($sformatf("%0d patrol lines wait to be written back", patrol_allocations));

      note("peak workload");
      for (int index = 0; index < 9200; index++) begin
        item = workload_line(index, 2'd1, 4, device, index % 16 == 15);
        feed(item);
        if (index == 0) begin
          while (!item.returned)
            next_cycle();
          first_return = item.return_cycle;
        end
        if (index == 1000)
          sw_ready_mode = READY_RANDOM;
      end
      drain(4000, 1);
      window_lines = 0;
      foreach (delivery_cycles[entry])
        if (delivery_cycles[entry] >= first_return + 1000 && delivery_cycles[entry] < first_return + 9000)
          window_lines++;
      figure_lines_per_kcycle = window_lines / 8;
      note($sformatf("%0d lines in cycles 1000 to 9000 after the first return at %0d", window_lines, first_return));
      if (window_lines < 8000)
        fail($sformatf("%0d lines in 8000 cycles of back-to-back returns", window_lines));
      window_lines = 0;
      foreach (scrub_cycles[entry])
        if (scrub_cycles[entry] >= first_return + 1000 && scrub_cycles[entry] < first_return + 9000)
          window_lines++;
      note($sformatf("%0d scrub writes drained in the same window", window_lines));
      if (window_lines == 0)
        fail("no scrub write drained during the measured window");
      check_counters(1);
      check_no_extra_credit();

      note("no learned mark in the marked rank");
      for (int sub = 0; sub < 2; sub++)
        for (int bank = 0; bank < 4; bank++) begin
          check_marks(sub[0], 2'd1, 5'(bank), 1'b0);
          check_marks(sub[0], 2'd1, 5'(bank), 1'b1);
        end
    endtask

    task test_failed_device();
      read_item item;
      int intervals;
      int longest;
      int shortest;
      int first;
      int last;
      reg_write(REG_CONTROL, 32'h0);
      credit_delay_max = 1;

      note("unmarked broken device, back to back");
      for (int index = 0; index < 600; index++) begin
        item = new_line(index[0], 2'(random_below(4)), 5'(random_below(32)), 3'(random_below(8)));
        fail_device(item, 5);
        settle(item);
        feed(item);
      end
      drain(20000, 0);

      // measure while returns still arrive back to back
      intervals = 0;
      longest = 0;
      shortest = 1 << 30;
      first = -1;
      last = -1;
      for (int entry = 4; entry + 4 < corrected_cycles.size(); entry++) begin
        if (corrected_cycles[entry] > last_return - 20)
          break;
        if (first < 0)
          first = corrected_cycles[entry];
        last = corrected_cycles[entry];
        intervals++;
        if (corrected_cycles[entry] - corrected_cycles[entry - 1] > longest)
          longest = corrected_cycles[entry] - corrected_cycles[entry - 1];
        if (corrected_cycles[entry] - corrected_cycles[entry - 1] < shortest)
          shortest = corrected_cycles[entry] - corrected_cycles[entry - 1];
      end
      if (intervals < 20)
        fail($sformatf("only %0d corrected lines while the stream ran", intervals));
      else begin
        figure_iterative = real'(last - first) / real'(intervals - 1);
        note($sformatf("corrected lines every %0d to %0d cycles", shortest, longest));
        if (longest != iterative_cycles || shortest != iterative_cycles)
          fail($sformatf("corrected lines %0d to %0d cycles apart, expected every %0d with busy solvers", shortest, longest,
                         iterative_cycles));
      end
      check_counters(1);
    endtask

    task test_random16();
      read_item item;
      int device;
      device = 6;
      credit_delay_max = 2;
      mark_rank(2'd2, 4, device);

      note("one random line in sixteen with an extra bad symbol");
      for (int index = 0; index < 64000; index++) begin
        item = workload_line(index, 2'd2, 4, device, stream_pick(16));
        feed(item);
      end
      drain(4000, 0);
      if (extra_lines == 0)
        fail("no line with an extra error");
      else
        figure_retry_permille = 1000 * extra_retries / extra_lines;
      note($sformatf("%0d of %0d lines with an extra bad symbol retried", extra_retries, extra_lines));
      if (extra_lines > 0 && 100 * extra_retries >= extra_lines)
        fail($sformatf("%0d of %0d lines with an extra error retried, 1%% or more", extra_retries, extra_lines));
      check_counters(1);
      check_no_extra_credit();
    endtask

    task test_marked_errors();
      read_item item;
      int device;
      int mark;
      load_cases();
      credit_delay_max = 2;
      reg_write(REG_CONTROL, 32'h0);
      for (int case_device = 0; case_device < 10; case_device++)
        for (int sub = 0; sub < 2; sub++)
          set_mark(sub[0], 2'd2, 5'(case_device), 3'd0, case_device);

      note("marked device plus two bad symbols per codeword, spaced");
      for (int index = 0; index < 64; index++) begin
        device = random_below(10);
        item = new_line(index[0], 2'd2, 5'(device), 3'd0);
        fail_device(item, device);
        add_errors(item, 0, 2, device);
        add_errors(item, 1, 2, device);
        item.gap = iterative_cycles + 2;
        settle(item);
        feed(item);
      end
      drain(4000, 0);

      note("marked device plus one or two bad symbols, back to back");
      for (int index = 0; index < 128; index++) begin
        device = random_below(10);
        item = new_line(index[0], 2'd2, 5'(device), 3'd0);
        fail_device(item, device);
        if (index % 3 == 0) begin
          add_device_errors(item, 0, (device + 1) % 10, 2);
          add_errors(item, 1, 1 + random_below(2), device);
        end else begin
          add_errors(item, random_below(2), 1 + random_below(2), device);
        end
        settle(item);
        feed(item);
      end
      drain(4000, 0);

      note("decode cases");
      for (int entry = 0; entry < case_count; entry++) begin
        mark = case_mark(entry);
        if (mark < 0)
          item = case_line(entry, entry[0], 2'd3, 5'(random_below(32)), 3'(random_below(8)));
        else
          item = case_line(entry, entry[0], 2'd2, 5'(mark), 3'd0);
        item.gap = 3 * iterative_cycles;
        feed(item);
      end
      drain(4000, 0);
      check_counters(1);
    endtask

    task test_credits();
      read_item item;
      int start_count;
      int wraps;
      credit_delay_max = 0;
      pending_allowed = 1;
      reg_write(REG_CONTROL, 32'h0);

      note("credits held at zero");
      strict_latency = 0;
      credit_hold = 1;
      tag_lowest_first = 1;
      for (int index = 0; index < 24; index++) begin
        item = new_line(index[0], 2'd0, 5'(index), 3'd0);
        settle(item);
        feed(item);
      end
      wait_cycles(200);
      if (delivered != CREDITS)
        fail($sformatf("%0d lines left with credits held, expected %0d", delivered, CREDITS));
      zero_retry_tags.delete();
      start_count = zero_retries;
      note("credits returned");
      release_credits();
      drain(2000, 0);
      if (zero_retries == start_count)
        fail("no line was kept in the pending map");

      // Pending tags leave in round-robin tag order, so a set that gains no tag leaves in rising order with one wrap at most
      wraps = 0;
      for (int entry = 1; entry < zero_retry_tags.size(); entry++)
        if (zero_retry_tags[entry] < zero_retry_tags[entry - 1]) begin
          wraps++;
          if (wraps > 1 || zero_retry_tags[zero_retry_tags.size() - 1] >= zero_retry_tags[0])
            fail($sformatf("pending retry tag %0d left after tag %0d, out of round-robin order", zero_retry_tags[entry],
                           zero_retry_tags[entry - 1]));
        end
      note($sformatf("%0d lines kept in the pending map", zero_retries - start_count));

      note("slow path full and queue full");
      credit_hold = 1;
      for (int index = 0; index < 40; index++) begin
        item = new_line(index[0], 2'd0, 5'(index), 3'd1);
        if (index % 2 == 0)
          fail_device(item, random_below(10));
        settle(item);
        feed(item);
      end
      wait_cycles(150);
      release_credits();
      drain(4000, 0);

      note("earliest tag reuse behind a full slow path");
      tag_limit = 8;
      credit_delay_max = 4;
      for (int index = 0; index < 300; index++) begin
        item = new_line(index[0], 2'(random_below(4)), 5'(random_below(32)), 3'(random_below(8)));
        if (index % 5 != 4)
          fail_device(item, random_below(10));
        settle(item);
        feed(item);
        if (index % 100 == 50) begin
          credit_hold = 1;
          wait_cycles(30);
          release_credits();
        end
      end
      drain(8000, 0);
      tag_limit = 64;
      tag_lowest_first = 0;
      probe_credits("at the end");
      reg_expect(REG_RETRY_COUNT, 32'(status_count[RETRY]), "RETRY_COUNT");
      note($sformatf("%0d lines retried, %0d from the pending map", status_count[RETRY], zero_retries));
      check_no_extra_credit();
    endtask

    task test_patrol();
      read_item item;
      read_item stale;
      logic [31:0] value;
      int allocations;
      int reissues;
      int writes;
      load_cases();
      credit_delay_max = 2;
      set_mark(0, 2'd0, 5'd1, 3'd0, 5);
      reg_write(REG_PATROL_INTERVAL, 32'd3);
      pr_ready_mode = READY_RANDOM;
      sw_ready_mode = READY_RANDOM;
      patrol_lead = HINT_LEAD + 4;
      patrol_gap = 3;

      note("patrol with back-pressure on pr_ready and sw_ready");
      reg_write(REG_CONTROL, 32'h1);
      while (patrol_allocations < 300) begin
        next_cycle();
        if (patrol_allocations % 100 == 60)
          sw_ready_mode = READY_NEVER;
        else if (patrol_allocations % 100 == 90)
          sw_ready_mode = READY_RANDOM;
      end
      sw_ready_mode = READY_RANDOM;
      patrol_quiesce(PATROL_CLEAN);
      note($sformatf("%0d patrol reads, %0d scrub writes, %0d reissued", patrol_allocations, patrol_writes, patrol_reissues));

      // With an interval of one, a slot freed by a return is allocated again at once
      note("patrol returns on consecutive cycles beside allocations");
      reg_write(REG_PATROL_INTERVAL, 32'd1);
      patrol_kind_queue = '{PATROL_CLEAN, PATROL_DEVICE, PATROL_SINGLE, PATROL_CLEAN, PATROL_DEVICE, PATROL_CLEAN};
      allocations = patrol_allocations;
      writes = patrol_writes;
      returns_held = 1;
      pr_ready_mode = READY_ALWAYS;
      patrol_allocations_left = 6;
      patrol_start(PATROL_CLEAN);
      while (patrol_allocations < allocations + 6)
        next_cycle();
      while (hint_queue.size() > 0)
        next_cycle();
      wait_cycles(HINT_LEAD + 2);
      returns_held = 0;
      patrol_allocations_left = 1 << 30;
      pr_ready_mode = READY_RANDOM;
      wait_cycles(200);
      patrol_quiesce(PATROL_CLEAN);
      if (patrol_writes < writes + 3)
        fail($sformatf("%0d scrub writes after three corrected patrol lines", patrol_writes - writes));

      note("uncorrectable patrol line");
      reg_write(REG_PATROL_INTERVAL, 32'd3);
      patrol_kind_queue = '{PATROL_UNCORRECTABLE};
      pr_ready_mode = READY_ALWAYS;
      patrol_start(PATROL_CLEAN);
      patrol_quiesce(PATROL_CLEAN);
      reg_expect(REG_PATROL_LOG, last_patrol_log, "PATROL_LOG");
      reg_read(REG_STATUS, value);
      if (value[2] !== 1'b1)
        fail("STATUS.patrol_uncorrectable not set after an uncorrectable patrol line");
      reg_write(REG_STATUS, 32'h4);
      reg_read(REG_STATUS, value);
      if (value[2] !== 1'b0)
        fail("STATUS.patrol_uncorrectable not cleared by writing 1");

      note("patrol lines behind a full slow path");
      reissues = patrol_reissues;
      for (int attempt = 0; attempt < 4 && patrol_reissues == reissues; attempt++) begin
        returns_held = 1;
        for (int index = 0; index < 16 + 8 * attempt; index++) begin
          item = new_line(index[0], 2'd3, 5'(index), 3'd2);
          fail_device(item, random_below(10));
          settle(item);
          hint_queue.push_back(item);
        end
        while (hint_queue.size() > 0)
          next_cycle();
        patrol_kind_queue = '{PATROL_DEVICE, PATROL_DEVICE};
        allocations = patrol_allocations;
        pr_ready_mode = READY_ALWAYS;
        patrol_allocations_left = 2;
        patrol_start(PATROL_CLEAN);
        while (patrol_allocations < allocations + 2)
          next_cycle();
        while (hint_queue.size() > 0)
          next_cycle();
        wait_cycles(HINT_LEAD + 2);
        returns_held = 0;
        patrol_quiesce(PATROL_CLEAN);
      end
      if (patrol_reissues == reissues)
        fail("no patrol line was retried behind a full slow path");

      note("stale patrol return");
      writes = patrol_writes;
      stale = patrol_line(PATROL_DEVICE, 6'd63, 1'b1, 2'd3, 5'd31, 18'd5, 7'd9);
      stale.hinted = 0;
      hint_queue.push_back(stale);
      wait_cycles(200);
      if (patrol_writes != writes || sw_valid)
        fail("a stale patrol return was written back");

      for (longint address = 0; address <= patrol_highest; address++)
        if (!patrol_seen.exists(address))
          fail($sformatf("patrol address %0d never requested, though %0d was", address, patrol_highest));
      note($sformatf("%0d patrol reads, %0d scrub writes, %0d reissued, %0d uncorrectable", patrol_allocations, patrol_writes,
                     patrol_reissues, patrol_uncorrectable));
      check_counters(1);
    endtask

    // Hold every credit and count the lines that still leave
    task probe_credits(string when);
      read_item item;
      int start_count;
      bit strict;
      bit pending;
      strict = strict_latency;
      pending = pending_allowed;
      strict_latency = 0;
      pending_allowed = 1;
      credit_hold = 1;
      start_count = delivered;
      for (int index = 0; index < CREDITS + 2; index++) begin
        item = new_line(index[0], 2'd0, 5'(index), 3'd7);
        settle(item);
        feed(item);
      end
      wait_cycles(100);
      if (delivered - start_count != CREDITS)
        fail($sformatf("%0d lines left with credits held %s, expected %0d", delivered - start_count, when, CREDITS));
      release_credits();
      drain(2000, 0);
      strict_latency = strict;
      pending_allowed = pending;
    endtask

    // Send lines one at a time and wait for each
    task send_alone(read_item item);
      feed(item);
      drain(2000, 0);
      wait_cycles(30);
    endtask

    task test_learning();
      read_item item;
      logic [63:0] counters;
      reg_write(REG_CONTROL, 32'h2);
      reg_write(REG_THRESHOLD, 32'd3);
      credit_delay_max = 1;

      note("learning marks two regions of one word");
      for (int index = 0; index < 3; index++) begin
        item = new_line(0, 2'd2, 5'd5, 3'd0);
        fail_device(item, 6);
        settle(item);
        send_alone(item);
        read_counters(0, 2'd2, 5'd5, counters);
        if (counter_of(counters, 6) != (index + 1) % 3)
          fail($sformatf("device 6 counter is %0d after %0d lines", counter_of(counters, 6), index + 1));
      end
      marks[mark_index(0, 2'd2, 5'd5, 3'd0)] = 6;
      for (int index = 0; index < 3; index++) begin
        item = new_line(0, 2'd2, 5'd5, 3'd1);
        fail_device(item, 2);
        settle(item);
        send_alone(item);
      end
      marks[mark_index(0, 2'd2, 5'd5, 3'd1)] = 2;
      check_marks(0, 2'd2, 5'd5, 1'b0);
      check_marks(0, 2'd2, 5'd5, 1'b1);
      read_counters(0, 2'd2, 5'd5, counters);
      if (counters != 0)
        fail($sformatf("counters 0x%016h after both marks, expected 0", counters));
      for (int region = 0; region < 2; region++) begin
        item = new_line(0, 2'd2, 5'd5, 3'(region));
        fail_device(item, region == 0 ? 6 : 2);
        settle(item);
        send_alone(item);
      end

      note("one bad symbol reread past the threshold");
      for (int index = 0; index < 8; index++) begin
        item = new_line(1, 2'd2, 5'd6, 3'd3);
        add_device_errors(item, 0, 4, 1);
        if (index % 2 == 1)
          add_device_errors(item, 1, 4, 1);
        settle(item);
        send_alone(item);
      end
      check_marks(1, 2'd2, 5'd6, 1'b0);
      read_counters(1, 2'd2, 5'd6, counters);
      if (counters != 0)
        fail($sformatf("counters 0x%016h after single-symbol errors, expected 0", counters));

      note("peak workload in a marked region past the threshold");
      set_mark(0, 2'd3, 5'd9, 3'd2, 1);
      set_mark(1, 2'd3, 5'd9, 3'd2, 1);
      for (int index = 0; index < 96; index++) begin
        item = new_line(index[0], 2'd3, 5'd9, 3'd2);
        fail_device(item, 1);
        if (index % 4 == 3)
          add_device_errors(item, index % 8 == 3 ? 0 : 1, 7, 2);
        settle(item);
        feed(item);
      end
      drain(4000, 0);
      wait_cycles(50);
      for (int sub = 0; sub < 2; sub++) begin
        check_marks(sub[0], 2'd3, 5'd9, 1'b0);
        check_marks(sub[0], 2'd3, 5'd9, 1'b1);
        read_counters(sub[0], 2'd3, 5'd9, counters);
        if (counters != 0)
          fail($sformatf("subchannel %0d counters 0x%016h after marked lines, expected 0", sub, counters));
      end
      item = new_line(0, 2'd3, 5'd9, 3'd0);
      add_device_errors(item, 1, 7, 2);
      settle(item);
      send_alone(item);
      read_counters(0, 2'd3, 5'd9, counters);
      if (counter_of(counters, 7) != 1)
        fail($sformatf("device 7 counter is %0d after one unmarked line, expected 1", counter_of(counters, 7)));
      check_marks(0, 2'd3, 5'd9, 1'b0);

      note("two devices reach the threshold together");
      for (int index = 0; index < 3; index++) begin
        item = new_line(1, 2'd1, 5'd7, 3'd5);
        add_device_errors(item, 0, 2, 2);
        add_device_errors(item, 0, 5, 2);
        add_device_errors(item, 1, 5, 3);
        settle(item);
        send_alone(item);
      end
      marks[mark_index(1, 2'd1, 5'd7, 3'd5)] = 2;
      check_marks(1, 2'd1, 5'd7, 1'b1);
      read_counters(1, 2'd1, 5'd7, counters);
      if (counter_of(counters, 2) != 0 || counter_of(counters, 5) != 3)
        fail($sformatf("device 2 and 5 counters are %0d and %0d, expected 0 and 3", counter_of(counters, 2),
                       counter_of(counters, 5)));

      note("returns without a live context");
      item = new_line(0, 2'd0, 5'd12, 3'd6);
      item.fixed_tag = 1;
      item.tag = 7'd40;
      add_device_errors(item, 0, 3, 4);
      settle(item);
      send_alone(item);
      read_counters(0, 2'd0, 5'd12, counters);
      if (counter_of(counters, 3) != 1)
        fail($sformatf("device 3 counter is %0d after one hinted line, expected 1", counter_of(counters, 3)));
      for (int index = 0; index < 2; index++) begin
        item = new_line(0, 2'd0, 5'd12, 3'd6);
        item.hinted = 0;
        item.fixed_tag = 1;
        item.tag = 7'd40;
        add_device_errors(item, 1, 3, 4);
        settle(item);
        send_alone(item);
      end
      read_counters(0, 2'd0, 5'd12, counters);
      if (counter_of(counters, 3) != 1)
        fail($sformatf("device 3 counter is %0d after one hinted and two unhinted lines, expected 1", counter_of(counters, 3)));
      check_marks(0, 2'd0, 5'd12, 1'b1);

      note("threshold zero and learning disabled");
      reg_write(REG_THRESHOLD, 32'd0);
      for (int index = 0; index < 2; index++) begin
        item = new_line(1, 2'd2, 5'd20, 3'd1);
        fail_device(item, 8);
        settle(item);
        send_alone(item);
      end
      reg_write(REG_CONTROL, 32'h0);
      item = new_line(1, 2'd2, 5'd20, 3'd1);
      fail_device(item, 8);
      settle(item);
      send_alone(item);
      check_marks(1, 2'd2, 5'd20, 1'b0);
      read_counters(1, 2'd2, 5'd20, counters);
      if (counter_of(counters, 8) != 2)
        fail($sformatf("device 8 counter is %0d, expected 2 counted with threshold 0 and none with learning off",
                       counter_of(counters, 8)));

      note("every counter from 0 to 9 on both subchannels");
      reg_write(REG_CONTROL, 32'h2);
      check_count_words("before any line");
      for (int round = 0; round < 9; round++) begin
        count_round(round);
        check_count_words($sformatf("after %0d lines", round + 1));
      end

      note("counters carry into the upper bits and saturate at 63");
      preset_count_words(30);
      for (int round = 0; round < 2; round++) begin
        count_round(round);
        check_count_words($sformatf("after %0d lines from 30", round + 1));
      end
      preset_count_words(61);
      for (int round = 0; round < 3; round++) begin
        count_round(round);
        check_count_words($sformatf("after %0d lines from 61", round + 1));
      end

      note("learned marks beside register accesses to the same mark table");
      reg_write(REG_THRESHOLD, 32'd1);
      for (int lead = TRIAL_LEAD_FIRST; lead <= TRIAL_LEAD_LAST; lead++) begin
        for (int sub = 0; sub < 2; sub++)
          for (int kind = WRITE_OTHER; kind <= READ_SAME; kind++)
            mark_trial(sub[0], kind, lead);
        if ((lead - TRIAL_LEAD_FIRST) % 5 == 4)
          note($sformatf("mark trials done up to a hint lead of %0d cycles", lead));
      end
      note("hint at every edge on subchannel 0 across a learned mark write");
      hint_burst();
      check_counters(1);
    endtask

    // Send a hint at every edge on subchannel 0 while a learned mark waits for the mark table. Every burst line but a
    // few decodes through a register mark, so a wrong or missing context changes its class.
    task hint_burst();
      read_item item;
      read_item burst[$];
      logic [31:0] word;
      logic [31:0] learned_word;
      int learn_device;
      int event_devices[3];
      int last_burst_hint;
      int pause_cycle;

      // mark four words of regions, each byte with its own device
      for (int bank = 0; bank < 4; bank++) begin
        for (int low = 0; low < 4; low++)
          word[8 * low +: 8] = {1'b1, 3'b000, 4'((4 * bank + low) % 10)};
        put_mark_word(1'b0, {BURST_RANK, 5'(BURST_MARKED_BANK + bank), 1'b0}, word);
      end
      check_marks(1'b0, BURST_RANK, BURST_LEARN_BANK, 1'b0);
      check_marks(1'b0, BURST_RANK, BURST_EVENT_BANK, 1'b0);
      learn_device = 4;
      event_devices = '{7, 2, 9};

      // plan the burst: the learning line, three event lines, marked lines and rereads of the learning region
      for (int index = 0; index < BURST_HINTS; index++) begin
        if (index == 0) begin
          item = new_line(1'b0, BURST_RANK, BURST_LEARN_BANK, 3'd1);
          fail_device(item, learn_device);
        end else if (index == 1 || index == 14 || index == 27) begin
          item = new_line(1'b0, BURST_RANK, BURST_EVENT_BANK, 3'(index / 13));
          fail_device(item, event_devices[index / 13]);
        end else if (index >= 40 && index % 12 == 4) begin
          item = new_line(1'b0, BURST_RANK, BURST_LEARN_BANK, 3'd1);
          fail_device(item, learn_device);
        end else begin
          item = new_line(1'b0, BURST_RANK, 5'(BURST_MARKED_BANK + random_below(4)), {1'b0, 2'(random_below(4))});
          fail_device(item, mark_of(item));
        end
        settle(item);
        burst.push_back(item);
      end

      // send it with no gap, then read the learning region's word while the burst still runs
      while (hint_queue.size() > 0 || return_queue.size() > 0)
        next_cycle();
      wait_cycles(20);
      burst_hints = 0;
      hint_spacing = 1;
      foreach (burst[index])
        hint_queue.push_back(burst[index]);
      wait_cycles(BURST_HINTS / 2);
      learned_word = mark_word(1'b0, {BURST_RANK, BURST_LEARN_BANK, 1'b0});
      learned_word[15:8] = {1'b1, 3'b000, 4'(learn_device)};
      reg_read(mark_word_address(1'b0, {BURST_RANK, BURST_LEARN_BANK, 1'b0}), word);
      last_burst_hint = last_hint[0];
      if (hint_queue.size() > 0)
        fail($sformatf("hint burst still had %0d hints to send after a MARK0 read", hint_queue.size()));
      if (burst_hints != BURST_HINTS || last_burst_hint - burst_first != BURST_HINTS - 1)
        fail($sformatf("%0d burst hints took core cycles %0d to %0d", burst_hints, burst_first, last_burst_hint));
      if (ack_cycle <= last_burst_hint)
        fail($sformatf("MARK0 read acknowledged at core cycle %0d, before the last burst hint at %0d", ack_cycle, last_burst_hint));
      if (word !== learned_word && word !== mark_word(1'b0, {BURST_RANK, BURST_LEARN_BANK, 1'b0}))
        fail($sformatf("MARK0 word read during a hint burst gives 0x%08h", word));
      note($sformatf("MARK0 read during the burst acknowledged %0d cycles after its last hint", ack_cycle - last_burst_hint));
      hint_spacing = 2;
      drain(4000, 0);

      // Only one learning event waits behind a pending mark write, so the second and third event lines are dropped
      // and leave their regions unmarked.
      marks[mark_index(1'b0, BURST_RANK, BURST_LEARN_BANK, 3'd1)] = learn_device;
      marks[mark_index(1'b0, BURST_RANK, BURST_EVENT_BANK, 3'd0)] = event_devices[0];
      check_marks(1'b0, BURST_RANK, BURST_LEARN_BANK, 1'b0);
      check_marks(1'b0, BURST_RANK, BURST_EVENT_BANK, 1'b0);

      // reread both learned regions, which must now decode through their marks
      for (int index = 0; index < 8; index++) begin
        item = new_line(1'b0, BURST_RANK, index % 2 == 0 ? BURST_LEARN_BANK : BURST_EVENT_BANK, index % 2 == 0 ? 3'd1 : 3'd0);
        fail_device(item, mark_of(item));
        settle(item);
        feed(item);
      end
      drain(2000, 0);
    endtask

    task test_registers();
      read_item item;
      int mark;
      logic [31:0] value;
      logic [31:0] unmapped [6];
      load_cases();
      credit_delay_max = 1;

      note("reset values");
      reg_expect(REG_ID, ID_VALUE, "ID");
      reg_expect(REG_ID + 16'd3, ID_VALUE, "ID by an unaligned address");
      reg_expect(REG_CONTROL, 32'h2, "CONTROL");
      reg_expect(REG_THRESHOLD, 32'h10, "THRESHOLD");
      reg_expect(REG_PATROL_INTERVAL, 32'h400, "PATROL_INTERVAL");
      reg_expect(REG_STATUS, 32'h1, "STATUS");
      reg_expect(REG_RETRY_COUNT, 32'h0, "RETRY_COUNT");
      reg_expect(REG_UNCORRECTABLE_COUNT, 32'h0, "UNCORRECTABLE_COUNT");
      reg_expect(REG_CORRECTED_COUNT, 32'h0, "CORRECTED_COUNT");
      reg_expect(REG_ERASED_COUNT, 32'h0, "ERASED_COUNT");
      reg_expect(REG_PATROL_LOG, 32'h0, "PATROL_LOG");
      reg_expect(REG_MARK0 + 16'h3FC, 32'h0, "MARK0 word 255");
      reg_expect(REG_COUNT1 + 16'h3FC, 32'h0, "COUNT1 word 127 high");

      note("read-write registers");
      reg_write(REG_ID, 32'hFFFF_FFFF);
      reg_expect(REG_ID, ID_VALUE, "ID after a write");
      reg_write(REG_CONTROL, 32'hFFFF_FFFC);
      reg_expect(REG_CONTROL, 32'h0, "CONTROL");
      reg_write(REG_CONTROL, 32'h0000_0002);
      reg_expect(REG_CONTROL, 32'h2, "CONTROL");
      reg_write(REG_THRESHOLD, 32'hFFFF_FFFF);
      reg_expect(REG_THRESHOLD, 32'h3F, "THRESHOLD");
      reg_write(REG_THRESHOLD, 32'h0000_0015);
      reg_expect(REG_THRESHOLD, 32'h15, "THRESHOLD");
      reg_write(REG_PATROL_INTERVAL, 32'hFFFF_FFFF);
      reg_expect(REG_PATROL_INTERVAL, 32'hFFFF, "PATROL_INTERVAL");
      reg_write(REG_PATROL_INTERVAL, 32'h0001_2345);
      reg_expect(REG_PATROL_INTERVAL, 32'h2345, "PATROL_INTERVAL");
      reg_write(REG_STATUS, 32'hFFFF_FFFF);
      reg_expect(REG_STATUS, 32'h1, "STATUS after writing ones");
      reg_write(REG_PATROL_LOG, 32'hFFFF_FFFF);
      reg_expect(REG_PATROL_LOG, 32'h0, "PATROL_LOG after a write");

      note("unmapped addresses");
      unmapped = '{16'h0028, 16'h0FFC, 16'h1800, 16'h2800, 16'h3000, 16'hFFFC};
      foreach (unmapped[entry]) begin
        reg_write(unmapped[entry][15:0], 32'hFFFF_FFFF);
        reg_expect(unmapped[entry][15:0], 32'h0, "unmapped address");
      end
      reg_expect(REG_CONTROL, 32'h2, "CONTROL after unmapped writes");
      reg_expect(REG_THRESHOLD, 32'h15, "THRESHOLD after unmapped writes");

      note("mark tables");
      reg_write(REG_MARK0, 32'h8988_0083);
      reg_write(REG_MARK0 + 16'h3FC, 32'h8081_8283);
      reg_write(REG_MARK1, 32'h008C_8500);
      reg_write(REG_MARK1 + 16'h204, 32'h8600_0087);
      reg_expect(REG_MARK0, 32'h8988_0083, "MARK0 word 0");
      reg_expect(REG_MARK0 + 16'h3FC, 32'h8081_8283, "MARK0 word 255");
      reg_expect(REG_MARK1, 32'h008C_8500, "MARK1 word 0");
      reg_expect(REG_MARK1 + 16'h204, 32'h8600_0087, "MARK1 word 129");
      reg_expect(REG_MARK0 + 16'h204, 32'h0, "MARK0 word 129");

      // device 12 in MARK1 region 2 is not a mark
      note("register marks steer decoding");
      marks[mark_index(0, 2'd0, 5'd0, 3'd0)] = 3;
      marks[mark_index(0, 2'd0, 5'd0, 3'd2)] = 8;
      marks[mark_index(0, 2'd0, 5'd0, 3'd3)] = 9;
      marks[mark_index(1, 2'd0, 5'd0, 3'd1)] = 5;
      for (int index = 0; index < 40; index++) begin
        item = new_line(index[0], 2'd0, 5'd0, 3'(index / 2 % 4));
        mark = mark_of(item);
        fail_device(item, mark >= 0 ? mark : random_below(10));
        item.gap = iterative_cycles;
        settle(item);
        feed(item);
      end
      drain(2000, 0);
      reg_write(REG_MARK0, 32'h0);
      reg_write(REG_MARK1, 32'h0);
      reg_write(REG_MARK0 + 16'h3FC, 32'h0);
      reg_write(REG_MARK1 + 16'h204, 32'h0);
      for (int index = 0; index < 2048; index++)
        marks[index] = -1;

      note("counter tables");
      reg_write(REG_COUNT0 + 16'h008, 32'h1234_5678);
      reg_write(REG_COUNT0 + 16'h00C, 32'h0ABC_DEF1);
      reg_write(REG_COUNT1 + 16'h3F8, 32'h8765_4321);
      reg_expect(REG_COUNT0 + 16'h008, 32'h1234_5678, "COUNT0 word 1 low");
      reg_expect(REG_COUNT0 + 16'h00C, 32'h0ABC_DEF1, "COUNT0 word 1 high");
      reg_expect(REG_COUNT1 + 16'h3F8, 32'h8765_4321, "COUNT1 word 127 low");
      reg_expect(REG_COUNT1 + 16'h3FC, 32'h0, "COUNT1 word 127 high");
      reg_write(REG_COUNT0 + 16'h00C, 32'h0000_0001);
      reg_expect(REG_COUNT0 + 16'h008, 32'h1234_5678, "COUNT0 word 1 low after a high write");
      reg_write(REG_COUNT0 + 16'h008, 32'h0);
      reg_expect(REG_COUNT0 + 16'h00C, 32'h0000_0001, "COUNT0 word 1 high after a low write");
      reg_write(REG_COUNT0 + 16'h00C, 32'h0);
      reg_write(REG_COUNT1 + 16'h3F8, 32'h0);

      note("status counters");
      reg_write(REG_CONTROL, 32'h0);
      set_mark(0, 2'd1, 5'd2, 3'd3, 4);
      for (int index = 0; index < 30; index++) begin
        item = new_line(0, 2'd1, 5'd2, index % 3 == 2 ? 3'd2 : 3'd3);
        if (index % 3 == 1)
          fail_device(item, 4);
        if (index % 3 == 2)
          fail_device(item, 0);
        item.gap = iterative_cycles + 2;
        settle(item);
        feed(item);
      end
      item = case_line(pick_case(UNCORRECTABLE, -1), 0, 2'd3, 5'd1, 3'd1);
      feed(item);
      drain(2000, 0);
      check_counters(1);
      reg_write(REG_ERASED_COUNT, 32'h1);
      reg_write(REG_CORRECTED_COUNT, 32'h0);
      reg_write(REG_UNCORRECTABLE_COUNT, 32'h5);
      reg_write(REG_RETRY_COUNT, 32'h0);
      reg_expect(REG_ERASED_COUNT, 32'h0, "ERASED_COUNT after a write");
      reg_expect(REG_CORRECTED_COUNT, 32'h0, "CORRECTED_COUNT after a write");
      reg_expect(REG_UNCORRECTABLE_COUNT, 32'h0, "UNCORRECTABLE_COUNT after a write");
      for (int status = 0; status < 5; status++)
        status_count[status] = 0;

      note("retry counter from the pending map");
      pending_allowed = 1;
      strict_latency = 0;
      credit_hold = 1;
      for (int index = 0; index < 16; index++) begin
        item = new_line(index[0], 2'd0, 5'd3, 3'd0);
        settle(item);
        feed(item);
      end
      wait_cycles(100);
      release_credits();
      drain(2000, 0);
      reg_expect(REG_RETRY_COUNT, 32'(status_count[RETRY]), "RETRY_COUNT");
      if (status_count[RETRY] == 0)
        fail("no retry line with credits held");
      reg_write(REG_RETRY_COUNT, 32'hFFFF_FFFF);
      reg_expect(REG_RETRY_COUNT, 32'h0, "RETRY_COUNT after a write");

      note("extra credit flag");
      probe_credits("after the pending map");
      check_no_extra_credit();
      extra_credit(40, "an extra credit");
      reg_write(REG_STATUS, 32'h1);
      reg_expect(REG_STATUS, 32'h3, "STATUS after writing 1 to init_done");
      reg_write(REG_STATUS, 32'h2);
      reg_expect(REG_STATUS, 32'h1, "STATUS after clearing extra_credit");

      // Sweep the credit over one reg_clk period after a write, since the crossing makes the timing vary
      for (int pause = 0; pause < 12; pause++) begin
        reg_write(REG_STATUS, 32'h2);
        extra_credit(pause, $sformatf("an extra credit %0d cycles after a STATUS write", pause));
        reg_write(REG_RETRY_COUNT, 32'hFFFF_FFFF);
        extra_credit(pause, $sformatf("an extra credit %0d cycles after a RETRY_COUNT write", pause));
      end
      reg_write(REG_STATUS, 32'h2);
      reg_expect(REG_STATUS, 32'h1, "STATUS after clearing extra_credit");
    endtask

    task test_patrol_log_first();
      read_item first;
      read_item second;
      read_item third;
      bit line_kept;
      bit credit_kept;
      bit kept_before;
      int same_cycle_trials;
      load_cases();
      reg_expect(REG_ID, ID_VALUE, "ID");
      reg_write(REG_PATROL_INTERVAL, 32'd8);

      note("two uncorrectable patrol lines keep the first address");
      hold_failures(18);
      first = next_parked();
      second = next_parked();
      third = next_parked();
      if (patrol_log_of(first) == patrol_log_of(second) || patrol_log_of(first) == patrol_log_of(third))
        fail("bench parked uncorrectable patrol lines with equal PATROL_LOG values");
      send_failure(first);
      send_failure(second);
      reg_expect(REG_PATROL_LOG, patrol_log_of(first), "PATROL_LOG after two uncorrectable patrol lines");
      reg_expect(REG_UNCORRECTABLE_COUNT, 32'd2, "UNCORRECTABLE_COUNT after two uncorrectable patrol lines");
      reg_expect(REG_STATUS, 32'h5, "STATUS after two uncorrectable patrol lines");

      note("a clear of patrol_uncorrectable re-arms the log");
      reg_write(REG_STATUS, 32'h4);
      reg_expect(REG_STATUS, 32'h1, "STATUS after clearing patrol_uncorrectable");
      reg_expect(REG_PATROL_LOG, patrol_log_of(first), "PATROL_LOG after clearing patrol_uncorrectable");
      send_failure(third);
      reg_expect(REG_PATROL_LOG, patrol_log_of(third), "PATROL_LOG after a line past the clear");
      reg_expect(REG_UNCORRECTABLE_COUNT, 32'd3, "UNCORRECTABLE_COUNT after three uncorrectable patrol lines");
      reg_expect(REG_STATUS, 32'h5, "STATUS after a line past the clear");

      // Each trial moves the line and the credit one core edge against the clear's planned edge. Trial -1 must
      // leave both bits clear and trial 0 must leave both set. The clear's edge is the same number of edges from
      // the planned crossing in every trial, so those two results put trial 0's line on the clear's own edge.
      note("uncorrectable patrol lines swept across a STATUS clear");
      same_cycle_trials = 0;
      for (int sweep = 0; sweep < 2; sweep++) begin
        kept_before = 1;
        for (int offset = -2; offset <= 2; offset++) begin
          if (!patrol_status)
            send_failure(next_parked());
          probe_credit_at = cycle + 1;
          wait_cycles(CREDIT_LATENCY + 4);
          reg_expect(REG_STATUS, 32'h7, "STATUS before a timed clear");
          reg_expect(REG_PATROL_LOG, last_patrol_log, "PATROL_LOG before a timed clear");
          timed_clear(next_parked(), offset, line_kept, credit_kept);
          if (offset == 0 && line_kept && credit_kept && !kept_before)
            same_cycle_trials++;
          kept_before = line_kept || credit_kept;
        end
      end
      if (same_cycle_trials != 2)
        fail($sformatf("%0d of 2 sweeps put a line on the STATUS clear's edge", same_cycle_trials));
      reg_expect(REG_UNCORRECTABLE_COUNT, 32'(patrol_uncorrectable), "UNCORRECTABLE_COUNT after the sweeps");

      note("core reset");
      core_reset(8);
      core_release();
      parked_lines.delete();
      drivers_on = 1;
      monitors_on = 1;
      wait_init_done();
      reg_expect(REG_PATROL_LOG, 32'h0, "PATROL_LOG after a core reset");
      reg_expect(REG_STATUS, 32'h1, "STATUS after a core reset");
      reg_expect(REG_UNCORRECTABLE_COUNT, 32'h0, "UNCORRECTABLE_COUNT after a core reset");
      reg_expect(REG_ID, ID_VALUE, "ID after a core reset");

      note("two uncorrectable patrol lines after the reset");
      reg_write(REG_PATROL_INTERVAL, 32'd8);
      hold_failures(2);
      first = next_parked();
      second = next_parked();
      if (patrol_log_of(first) == patrol_log_of(second))
        fail("bench parked uncorrectable patrol lines with equal PATROL_LOG values");
      send_failure(first);
      send_failure(second);
      reg_expect(REG_PATROL_LOG, patrol_log_of(first), "PATROL_LOG after two lines past a core reset");
      reg_expect(REG_STATUS, 32'h5, "STATUS after two lines past a core reset");
      patrol_quiesce(PATROL_CLEAN);
      reg_expect(REG_PATROL_LOG, last_patrol_log, "PATROL_LOG after the patrol drained");
      check_counters(1);
    endtask

    task test_contexts();
      read_item item;
      logic sub;
      int device;
      int next_note;
      reg_write(REG_CONTROL, 32'h0);
      credit_delay_max = 2;

      note("one marked region per device on both subchannels");
      for (int mark = 0; mark < 10; mark++)
        for (int side = 0; side < 2; side++)
          put_mark_word(side[0], {2'd0, 5'(20 + mark), 1'b1}, {16'h0, 1'b1, 3'b000, 4'(mark), 8'h00});

      // Give each tag's second use another mark, so that a context left from the first use would misdecode
      note("every demand tag with a marked context on each subchannel");
      for (int pass = 0; pass < 2; pass++)
        for (int tag = 0; tag < 64; tag++) begin
          sub = 1'(pass) ^ 1'(tag);
          device = (7 * tag + 3 * int'(sub)) % 10;
          item = new_line(sub, 2'd0, 5'(20 + device), 3'd5);
          item.fixed_tag = 1;
          item.tag = 7'(tag);
          fail_device(item, device);
          settle(item);
          feed(item);
        end
      drain(4000, 0);

      note("every patrol slot with a marked context on subchannel 0");
      put_mark_word(1'b0, 8'd0, 32'h0000_0084);
      put_mark_word(1'b1, 8'd0, 32'h0000_0087);
      reg_write(REG_PATROL_INTERVAL, 32'd1);
      pr_ready_mode = READY_ALWAYS;
      sw_ready_mode = READY_ALWAYS;
      patrol_lead = HINT_LEAD;
      patrol_gap = 1;
      fill_patrol_slots(1'b0, 1'b1);

      // Allocate no faster than offers go out, because a burst of allocations leaves the high slots waiting
      // behind the low ones, which are offered first.
      reg_write(REG_PATROL_INTERVAL, 32'd4);
      returns_held = 0;

      note("patrol walk to the first address of subchannel 1");
      patrol_allocations_left = SUB1_ALLOCATION - patrol_allocations;
      next_note = 4096;
      while (patrol_allocations < SUB1_ALLOCATION) begin
        next_cycle();
        if (patrol_allocations >= next_note) begin
          note($sformatf("%0d patrol reads taken", patrol_allocations));
          next_note += 4096;
        end
      end

      // refuse new reads until every slot has come back and holds a subchannel-1 address
      while (hint_queue.size() > 0 || return_queue.size() > 0)
        next_cycle();
      wait_cycles(400);

      note("every patrol slot with a marked context on subchannel 1");
      fill_patrol_slots(1'b1, 1'b0);
      returns_held = 0;
      patrol_quiesce(PATROL_CLEAN);
      if (patrol_erased != 128)
        fail($sformatf("%0d marked patrol lines erased, expected 128", patrol_erased));
      if (patrol_writes != 0)
        fail($sformatf("%0d scrub writes after marked and clean patrol lines", patrol_writes));
      for (longint address = 0; address <= patrol_highest; address++)
        if (!patrol_seen.exists(address))
          fail($sformatf("patrol address %0d never requested, though %0d was", address, patrol_highest));
      note($sformatf("%0d patrol reads, the last at address %0d", patrol_allocations, patrol_highest));
      check_counters(1);
    endtask

    // Plan SWEEP_LINES class 2 lines of one device, the first returned at edge_a + SWEEP_FIRST_RETURN. A line planned
    // after the falling-edge work of cycle k is hinted at cycle k + 1 and sampled at edge k + SWEEP_LEAD + 2.
    task sweep_lines(int edge_a, logic sub, logic [1:0] rank, logic [4:0] bank, logic [2:0] region, int device);
      read_item item;
      int plan_cycle;
      for (int index = 0; index < SWEEP_LINES; index++) begin
        plan_cycle = edge_a + SWEEP_FIRST_RETURN + SWEEP_SPACING * index - SWEEP_LEAD - 2;
        if (cycle > plan_cycle)
          fail($sformatf("sweep line %0d planned at cycle %0d, %0d cycles late", index, cycle, cycle - plan_cycle));
        while (cycle < plan_cycle)
          next_cycle();
        item = new_line(sub, rank, bank, region);
        add_device_errors(item, 0, device, 2);
        settle(item);
        item.allowed = 5'b00100;
        item.lead = SWEEP_LEAD;
        hint_queue.push_back(item);
      end
      drain(2000, 0);
      note($sformatf("%0d lines of device %0d returned from edge A + %0d, the last left at edge A + %0d", SWEEP_LINES, device,
                     SWEEP_FIRST_RETURN, item.leave_cycle - edge_a));
    endtask

    task test_learning_init_sweep();
      read_item item;
      logic [63:0] counters;
      int edge_a;

      note("device 7 lines during the init sweep, registers at their reset values");
      core_reset(8);
      core_release();
      edge_a = cycle + 1;
      drivers_on = 1;
      monitors_on = 1;
      sweep_lines(edge_a, 1'b0, 2'd2, 5'd2, 3'd2, 7);
      wait_init_done();
      note($sformatf("STATUS.init_done read 1 at edge A + %0d", ack_cycle - edge_a));
      read_counters(1'b0, 2'd2, 5'd2, counters);
      if (counters != 0)
        fail($sformatf("COUNT0 word 66 reads 0x%016h (device 7 count %0d) after lines that finished during the init sweep, expected 0",
                       counters, counter_of(counters, 7)));
      check_marks(1'b0, 2'd2, 5'd2, 1'b0);

      note("device 7 line after the sweep");
      item = new_line(1'b0, 2'd2, 5'd2, 3'd2);
      add_device_errors(item, 0, 7, 2);
      settle(item);
      send_alone(item);
      read_counters(1'b0, 2'd2, 5'd2, counters);
      if (counters != 64'(1) << (6 * 7))
        fail($sformatf("COUNT0 word 66 reads 0x%016h after one device 7 line past the sweep, expected device 7 at 1", counters));

      note("device 4 lines during the init sweep with THRESHOLD 1");
      core_reset(8);
      core_release();
      edge_a = cycle + 1;
      drivers_on = 1;
      monitors_on = 1;
      reg_write(REG_THRESHOLD, 32'd1);
      note($sformatf("THRESHOLD written by edge A + %0d", ack_cycle - edge_a));
      sweep_lines(edge_a, 1'b1, 2'd1, 5'd9, 3'd5, 4);
      wait_init_done();
      check_marks(1'b1, 2'd1, 5'd9, 1'b1);
      read_counters(1'b1, 2'd1, 5'd9, counters);
      if (counters != 0)
        fail($sformatf("COUNT1 word 41 reads 0x%016h after lines that finished during the init sweep, expected 0", counters));

      note("device 4 line after the sweep");
      item = new_line(1'b1, 2'd1, 5'd9, 3'd5);
      add_device_errors(item, 0, 4, 2);
      settle(item);
      send_alone(item);
      marks[mark_index(1'b1, 2'd1, 5'd9, 3'd5)] = 4;
      check_marks(1'b1, 2'd1, 5'd9, 1'b1);
      check_counters(1);
    endtask

    task test_patrol_request_order();
      int next_note;
      order_checks = 1;
      credit_delay_max = 2;
      reg_write(REG_PATROL_INTERVAL, 32'd0);
      pr_ready_mode = READY_ALWAYS;
      sw_ready_mode = READY_ALWAYS;
      patrol_gap = 1;

      // hinted at the next edge and sampled 45 edges after the request
      patrol_lead = 43;

      note("patrol at interval 0 with every request taken and every line clean");
      patrol_start(PATROL_CLEAN);
      next_note = 160;
      while (patrol_allocations < 640) begin
        next_cycle();
        if (patrol_allocations >= next_note) begin
          note($sformatf("%0d patrol addresses requested, %0d known to wait", patrol_allocations, unrequested.size()));
          next_note += 160;
        end
      end
      patrol_quiesce(PATROL_CLEAN);
      for (longint address = 0; address <= patrol_highest; address++)
        if (!patrol_seen.exists(address))
          fail($sformatf("patrol address %0d never requested, though %0d was", address, patrol_highest));
      note($sformatf("%0d patrol reads, the last at address %0d", patrol_allocations, patrol_highest));
      check_counters(1);
    endtask

    task test_scrub_drain_order();
      logic [31:0] value;
      int poll_cycle;
      load_cases();
      order_checks = 1;
      credit_delay_max = 2;
      reg_write(REG_PATROL_INTERVAL, 32'd16);
      pr_ready_mode = READY_ALWAYS;
      sw_ready_mode = READY_SPARSE;
      patrol_gap = 1;
      failing_address = 40;

      // sampled 20 edges after the hint
      patrol_lead = 19;

      note("patrol lines with one bad symbol a codeword, address 40 uncorrectable, sw_ready on 2% of edges");
      patrol_start(PATROL_SINGLE);
      while (failing_line == null || !failing_line.returned)
        next_cycle();
      note($sformatf("address 40 returned in slot %0d", failing_line.slot));
      wait_cycles(FAILURE_SETTLE);

      // STATUS must show the line before any slot is drained twice after it
      do begin
        poll_cycle = cycle;
        reg_read(REG_STATUS, value);
        if (!value[2] && drain_overdue >= 0 && poll_cycle > drain_overdue + 5) begin
          fail($sformatf("STATUS.patrol_uncorrectable still 0 at cycle %0d, though a slot was drained twice after slot %0d failed (cycle %0d)",
                         poll_cycle, failing_line.slot, drain_overdue));
          break;
        end
        if (!value[2] && cycle > failing_line.return_cycle + 12000) begin
          fail($sformatf("STATUS.patrol_uncorrectable still 0 12000 cycles after slot %0d failed", failing_line.slot));
          break;
        end
      end while (!value[2]);
      note($sformatf("STATUS reads 0x%08h at cycle %0d, %0d scrub writes taken", value, ack_cycle, patrol_writes));
      reg_expect(REG_PATROL_LOG, patrol_log_of(failing_line), "PATROL_LOG after the uncorrectable patrol line");

      note("every waiting slot drained with sw_ready held high");
      sw_ready_mode = READY_ALWAYS;
      patrol_quiesce(PATROL_SINGLE);
      for (longint address = 0; address <= patrol_highest; address++)
        if (!patrol_seen.exists(address))
          fail($sformatf("patrol address %0d never requested, though %0d was", address, patrol_highest));
      if (patrol_uncorrectable != 1)
        fail($sformatf("%0d uncorrectable patrol lines seen, expected 1", patrol_uncorrectable));
      reg_expect(REG_PATROL_LOG, patrol_log_of(failing_line), "PATROL_LOG after the patrol drained");
      reg_expect(REG_STATUS, 32'h5, "STATUS after the patrol drained");
      note($sformatf("%0d patrol reads, %0d scrub writes", patrol_allocations, patrol_writes));
      check_counters(1);
    endtask

    task test_result_wait();
      read_item item;
      read_item corrected[$];
      int alone_latency;
      int bound;
      int stream_end;
      reg_write(REG_CONTROL, 32'h0);
      credit_delay_max = 5;
      order_checks = 1;
      pending_allowed = 1;

      note("one corrected line alone");
      item = new_line(1'b1, 2'd0, 5'd0, 3'd0);
      add_errors(item, 0, 1, -1);
      settle(item);
      item.allowed = 5'b00100;
      send_alone(item);
      alone_latency = item.leave_cycle - item.return_cycle;
      note($sformatf("a corrected line alone leaves %0d cycles after its return", alone_latency));

      note("three corrected lines, then a clean line at every edge");
      strict_latency = 0;
      for (int index = 0; index < STREAM_LINES; index++) begin
        item = new_line(index[0], 2'(random_below(4)), 5'(random_below(32)), 3'(random_below(8)));
        if (index < 3)
          add_errors(item, random_below(2), 1, -1);
        settle(item);
        if (index < 3) begin
          item.allowed = 5'b00100;
          corrected.push_back(item);
        end
        feed(item);
      end
      while (!item.returned)
        next_cycle();
      stream_end = item.return_cycle;
      drain(4000, 0);

      // the k-th result waits at most RESULT_WAIT * k cycles after it finished, and the solvers finish one line each
      // iterative_cycles
      for (int index = 0; index < 3; index++) begin
        if (corrected[index].return_cycle != corrected[0].return_cycle + index)
          fail($sformatf("bench returned corrected line %0d at cycle %0d, not right behind the first at %0d", index,
                         corrected[index].return_cycle, corrected[0].return_cycle));
        bound = corrected[0].return_cycle + alone_latency + iterative_cycles * index + RESULT_WAIT * (index + 1);
        if (corrected[index].leave_cycle > bound || corrected[index].leave_cycle >= stream_end)
          fail($sformatf("corrected line %0d returned at cycle %0d left at cycle %0d, expected by cycle %0d (clean returns until cycle %0d)",
                         index, corrected[index].return_cycle, corrected[index].leave_cycle, bound, stream_end));
        else
          note($sformatf("corrected line %0d left %0d cycles after its return", index,
                         corrected[index].leave_cycle - corrected[index].return_cycle));
      end
      if (zero_retries != 3)
        fail($sformatf("%0d lines left as retries from the pending map, expected 3, one for each result that took R4", zero_retries));
      if (status_count[RETRY] != zero_retries)
        fail($sformatf("%0d retry lines, %0d of them from the pending map", status_count[RETRY], zero_retries));
      foreach (pending_leaves[line])
        if (pending_leaves[line] >= stream_end)
          fail($sformatf("pending tag %0d left at cycle %0d, after the clean returns ended at cycle %0d", pending_tags[line],
                         pending_leaves[line], stream_end));
      check_pending_departures();
      if (delivered != STREAM_LINES + 1)
        fail($sformatf("%0d lines left for %0d returns", delivered, STREAM_LINES + 1));
      check_counters(1);
      check_no_extra_credit();
    endtask

    task test_retry_wait();
      read_item item;
      read_item first;
      int hold_cycle;
      int stream_end;
      reg_write(REG_CONTROL, 32'h0);
      credit_delay_max = 5;
      order_checks = 1;
      pending_allowed = 1;

      note("a clean line at every edge, credits held for 40 cycles from 200 cycles in");
      hold_cycle = -1;
      for (int index = 0; index < STREAM_LINES; index++) begin
        item = new_line(index[0], 2'(random_below(4)), 5'(random_below(32)), 3'(random_below(8)));
        settle(item);
        feed(item);
        if (index == 0)
          first = item;
        if (hold_cycle < 0 && first.returned && cycle >= first.return_cycle + HOLD_START) begin
          strict_latency = 0;
          credit_hold = 1;
          hold_cycle = cycle;
          note("credits held");
        end
        if (credit_hold && cycle >= hold_cycle + HOLD_CYCLES) begin
          release_credits();
          note($sformatf("credits returned again, %0d lines outstanding", lines_outstanding()));
        end
      end
      while (!item.returned)
        next_cycle();
      stream_end = item.return_cycle;
      drain(4000, 0);

      if (zero_retries == 0)
        fail("no tag joined the pending map while credits were held");
      note($sformatf("%0d lines left from the pending map, the last at cycle %0d, and clean returns ended at cycle %0d", zero_retries,
                     pending_leaves.size() > 0 ? pending_leaves[pending_leaves.size() - 1] : -1, stream_end));
      check_pending_departures();
      if (delivered != STREAM_LINES)
        fail($sformatf("%0d lines left for %0d returns", delivered, STREAM_LINES));
      check_counters(1);
      check_no_extra_credit();
    endtask

    // Return a credit the block never lent, after a pause
    task extra_credit(int pause, string what);
      wait_cycles(pause);
      next_cycle();
      pins.cl_credit = 1'b1;
      credit_pulses.push_back(cycle);
      next_cycle();
      wait_cycles(5);
      if (!extra_credit_seen)
        fail("bench credit count missed the extra credit");
      reg_expect(REG_STATUS, 32'h3, $sformatf("STATUS after %s", what));
    endtask

    function bit full_rate(read_item item);
      return item.allowed == 5'b00001 || item.allowed == 5'b00010;
    endfunction

    // The full-rate demand line put on rr_* in this cycle, if any
    function read_item full_rate_return();
      read_item item;
      if (!pins.rr_valid || pins.rr_tag >= 64)
        return null;
      item = outstanding[pins.rr_tag[5:0]];
      if (item == null || !full_rate(item))
        return null;
      return item;
    endfunction

    // Pull core_rst_n low at the falling edge and hold it for length cycles
    task core_reset(int length);
      int last_edge;
      read_item item;
      drivers_on = 0;
      pins.rr_valid = 1'b0;
      pins.mh_valid = 1'b0;
      pins.cl_credit = 1'b0;
      pins.pr_ready = 1'b0;
      pins.sw_ready = 1'b0;
      pins.core_rst_n = 1'b0;
      quiet_from = cycle + CORE_RESET_EDGE;
      quiet_to = 1 << 30;

      // The block runs on until the reset takes effect, so every full-rate line due by then must still leave.
      last_edge = cycle + CORE_RESET_EDGE - 1;
      wait_cycles(CORE_RESET_EDGE - 1);
      for (int tag = 0; tag < 64; tag++) begin
        item = outstanding[tag];
        if (item != null && item.returned && full_rate(item) && item.return_cycle + CLEAN_LATENCY <= last_edge)
          fail($sformatf("tag %0d line %0d, due on cl_* at core_clk edge %0d after core_rst_n fell, never left", tag,
                         item.index, item.return_cycle + CLEAN_LATENCY - last_edge + CORE_RESET_EDGE));
      end
      monitors_on = 0;
      if (length > CORE_RESET_EDGE - 1)
        wait_cycles(length - (CORE_RESET_EDGE - 1));
    endtask

    // Release core_rst_n and return at the falling edge before the first accepting edge
    task core_release();
      pins.core_rst_n = 1'b1;
      quiet_to = cycle + CORE_RESET_EDGE - 1;
      clear_core_state();
      wait_cycles(CORE_RESET_EDGE - 1);
    endtask

    // Reset the core and put the bench's settings and counts back to their starting values, so that a test run as a
    // later phase of another sees the block as it would alone
    task start_phase(string name);
      note($sformatf("phase %s: core reset", name));
      drain(4000, 0);
      core_reset(8);
      core_release();

      // restore the settings
      hint_spacing = 2;
      tag_limit = 64;
      tag_lowest_first = 0;
      returns_held = 0;
      credit_hold = 0;
      credit_delay_max = 0;
      strict_latency = 1;
      pending_allowed = 0;
      pr_ready_mode = READY_NEVER;
      sw_ready_mode = READY_NEVER;
      patrol_allocations_left = 1 << 30;
      patrol_kind_queue.delete();
      patrol_kind_cycle = 0;
      patrol_default_kind = -1;
      patrol_lead = HINT_LEAD;
      patrol_gap = 1;
      park_failures = 0;
      parked_lines.delete();
      probe_credit_at = -1;
      order_checks = 0;
      failing_address = -1;
      credit_sum.delete();
      credit_running = 0;

      // restart the counts, keeping the run's total of lines checked
      delivered_earlier += delivered;
      delivered = 0;
      zero_retries = 0;
      zero_retry_tags.delete();
      delivery_cycles.delete();
      corrected_cycles.delete();
      extra_lines = 0;
      extra_retries = 0;
      patrol_allocations = 0;

      drivers_on = 1;
      monitors_on = 1;
      wait_init_done();
    endtask

    task test_resets();
      read_item item;
      read_item stale;
      read_item edge_line;
      read_item late_line;
      read_item just_returned;
      logic [31:0] value;
      int start_count;
      credit_delay_max = 2;

      note("core reset alone in mid-traffic");
      reg_write(REG_THRESHOLD, 32'd5);
      reg_write(REG_PATROL_INTERVAL, 32'd6);
      patrol_lead = 60;
      pr_ready_mode = READY_ALWAYS;
      reg_write(REG_CONTROL, 32'h1);
      for (int index = 0; index < 150; index++) begin
        item = new_line(index[0], 2'(random_below(4)), 5'(random_below(32)), 3'(random_below(8)));
        if (index % 4 == 0)
          fail_device(item, random_below(10));
        settle(item);
        hint_queue.push_back(item);
      end
      stale = null;
      while (stale == null) begin
        next_cycle();
        for (int slot = 0; slot < 64; slot++)
          if (slot_state[slot] == SLOT_ASKED && !slot_item[slot].returned && stale == null)
            stale = slot_item[slot];
      end
      wait_cycles(20);

      // Time the reset after two full-rate returns in a row, so that one line is due on cl_* at the edge at which the
      // reset takes effect and must leave, and the next is due one edge later and must not.
      just_returned = null;
      late_line = null;
      while (late_line == null) begin
        edge_line = just_returned;
        next_cycle();
        just_returned = full_rate_return();
        if (edge_line != null)
          late_line = just_returned;
      end
      wait_cycles(CLEAN_LATENCY - CORE_RESET_EDGE);
      note($sformatf("core reset with %0d lines in flight, line %0d due at core_clk edge %0d, line %0d at edge %0d and patrol slot %0d waiting",
                     lines_outstanding(), edge_line.index, CORE_RESET_EDGE, late_line.index, CORE_RESET_EDGE + 1, stale.slot));
      core_reset(12);

      // these are sampled before the first accepting edge and must leave no trace
      pins.rr_valid = 1'b1;
      pins.rr_tag = 7'd9;
      pins.rr_data = encode(random_data());
      pins.mh_valid = 1'b1;
      pins.mh_tag = 7'd9;
      core_release();
      core_release_first_cycle(stale);

      wait_init_done();
      reg_expect(REG_CONTROL, 32'h2, "CONTROL after core reset");
      reg_expect(REG_THRESHOLD, 32'h10, "THRESHOLD after core reset");
      reg_expect(REG_PATROL_INTERVAL, 32'h400, "PATROL_INTERVAL after core reset");
      reg_expect(REG_STATUS, 32'h3, "STATUS after a stale credit");
      reg_write(REG_STATUS, 32'h2);
      reg_expect(REG_STATUS, 32'h1, "STATUS after clearing extra_credit");
      drain(2000, 0);
      if (patrol_writes != 0)
        fail("a stale patrol return was written back");
      check_counters(1);

      note("credit count saturated at eight");
      pending_allowed = 1;
      strict_latency = 0;
      credit_hold = 1;
      start_count = delivered;
      for (int index = 0; index < 10; index++) begin
        item = new_line(index[0], 2'd0, 5'(index), 3'd0);
        settle(item);
        feed(item);
      end
      wait_cycles(100);
      if (delivered - start_count != CREDITS)
        fail($sformatf("%0d lines left after a stale credit with credits held, expected %0d", delivered - start_count, CREDITS));
      release_credits();
      drain(2000, 0);
      pending_allowed = 0;
      strict_latency = 1;

      note("register reset alone in mid-access, with traffic");
      for (int index = 0; index < 500; index++) begin
        item = new_line(index[0], 2'(random_below(4)), 5'(random_below(32)), 3'(random_below(8)));
        if (index % 9 == 0)
          fail_device(item, random_below(10));
        item.gap = 2;
        settle(item);
        hint_queue.push_back(item);
      end
      reg_reset_case(1'b0);
      reg_reset_case(1'b1);
      if (hint_queue.size() == 0 && return_queue.size() == 0)
        fail("traffic ended before the register resets did");
      drain(4000, 0);

      note("core reset alone during a register access");
      core_reset_during_access(0);
      core_reset_during_access(1);
      core_reset_during_access(2);

      note("traffic after the resets");
      for (int index = 0; index < 200; index++) begin
        item = new_line(index[0], 2'(random_below(4)), 5'(random_below(32)), 3'(random_below(8)));
        if (index % 7 == 0)
          fail_device(item, random_below(10));
        settle(item);
        feed(item);
      end
      drain(4000, 0);
      check_counters(1);
    endtask

    // Drive a return, a hint and a stale credit at the first accepting edge, then a stale patrol return
    task core_release_first_cycle(read_item stale);
      read_item first;
      read_item hinted;
      first = new_line(0, 2'd0, 5'd0, 3'd0);
      first.hinted = 0;
      first.fixed_tag = 1;
      first.tag = 7'd5;
      settle(first);
      hinted = new_line(1, 2'd1, 5'd2, 3'd3);
      hinted.fixed_tag = 1;
      hinted.tag = 7'd6;
      fail_device(hinted, 4);
      settle(hinted);

      monitors_on = 1;
      outstanding[5] = first;
      outstanding[6] = hinted;
      pins.rr_valid = 1'b1;
      pins.rr_tag = 7'd5;
      pins.rr_data = first.line;
      first.returned = 1;
      first.return_cycle = cycle;
      pins.mh_valid = 1'b1;
      pins.mh_tag = 7'd6;
      pins.mh_sub = hinted.sub;
      pins.mh_rank = hinted.rank;
      pins.mh_bank = hinted.bank;
      pins.mh_row_region = hinted.region;
      pins.cl_credit = 1'b1;
      credit_pulses.push_back(cycle);
      hinted.return_cycle = cycle + HINT_LEAD;
      last_hint[hinted.sub] = cycle;
      last_return = hinted.return_cycle;
      next_cycle();
      pins.cl_credit = 1'b0;
      pins.mh_valid = 1'b0;
      pins.rr_valid = 1'b1;
      pins.rr_tag = {1'b1, stale.slot};
      pins.rr_data = stale.line;
      next_cycle();
      pins.rr_valid = 1'b0;
      return_queue.push_back(hinted);
      drivers_on = 1;
    endtask

    // Reset the register domain in mid-access, then write at its first accepting edge
    task reg_reset_case(bit old_write);
      logic [31:0] value;
      int waited;
      reg_write(REG_THRESHOLD, 32'd7);
      @(negedge reg_clk);
      pins.rg_write = old_write;
      pins.rg_addr = old_write ? REG_THRESHOLD : REG_ID;
      pins.rg_wdata = 32'd12;
      pins.rg_req = 1'b1;
      @(negedge reg_clk);
      pins.reg_rst_n = 1'b0;
      pins.rg_req = 1'b0;
      rg_quiet_from = reg_cycle + 3;
      rg_quiet_to = 1 << 30;
      repeat (6) @(posedge reg_clk);
      @(negedge reg_clk);
      pins.reg_rst_n = 1'b1;
      rg_quiet_to = reg_cycle + 2;
      repeat (2) @(posedge reg_clk);
      @(negedge reg_clk);
      pins.rg_write = 1'b1;
      pins.rg_addr = REG_THRESHOLD;
      pins.rg_wdata = 32'd33;
      pins.rg_req = 1'b1;
      waited = 0;
      do begin
        @(negedge reg_clk);
        waited++;
        if (waited > REG_TIMEOUT) begin
          fail("no rg_ack for the write at the first accepting edge after a register reset");
          finish_run();
        end
      end while (!rg_ack);
      pins.rg_req = 1'b0;
      while (rg_ack)
        @(negedge reg_clk);
      reg_read(REG_THRESHOLD, value);
      if (value !== 32'd33)
        fail($sformatf("THRESHOLD reads %0d after the first write past a register reset, expected 33", value));
      reg_expect(REG_ID, ID_VALUE, "ID after a register reset");
    endtask

    // Reset the core while a register read waits for its acknowledge (mode 0), just after the requester has seen
    // it (mode 1), or while the requester still holds its request over the acknowledge (mode 2)
    task core_reset_during_access(int mode);
      bit acknowledged;
      int waited;
      acknowledged = mode != 0;
      reg_write(REG_PATROL_INTERVAL, 32'h55);
      reg_write(REG_THRESHOLD, 32'd9);
      @(negedge reg_clk);
      pins.rg_write = 1'b0;
      pins.rg_addr = REG_PATROL_INTERVAL;
      pins.rg_req = 1'b1;
      waited = 0;
      while (acknowledged && !rg_ack) begin
        @(negedge reg_clk);
        waited++;
        if (waited > REG_TIMEOUT) begin
          fail("no rg_ack before the core reset");
          finish_run();
        end
      end
      if (mode == 1)
        pins.rg_req = 1'b0;

      // count reg_clk edges from the core_rst_n changes, which fall between them
      next_cycle();
      rg_quiet_from = reg_cycle + 4;
      rg_quiet_to = 1 << 30;
      core_reset(1);
      repeat (8) @(posedge reg_clk);
      next_cycle();
      rg_quiet_to = reg_cycle + 2;
      core_release();
      drivers_on = 1;
      monitors_on = 1;
      wait (reg_cycle >= rg_quiet_to);
      @(negedge reg_clk);

      // the access that was not yet acknowledged must finish once
      waited = 0;
      while (!acknowledged && !rg_ack) begin
        @(negedge reg_clk);
        waited++;
        if (waited > REG_TIMEOUT) begin
          fail("register read raised before a core reset never acknowledged");
          finish_run();
        end
      end
      if (!acknowledged && rg_rdata !== 32'h55 && rg_rdata !== 32'h400)
        fail($sformatf("PATROL_INTERVAL read across a core reset gave 0x%08h", rg_rdata));
      pins.rg_req = 1'b0;
      waited = 0;
      while (rg_ack) begin
        @(negedge reg_clk);
        waited++;
        if (waited > REG_TIMEOUT) begin
          fail("rg_ack stays high after a core reset");
          finish_run();
        end
      end

      // a stale acknowledge would finish this write before it is performed
      reg_write(REG_THRESHOLD, 32'd21);
      reg_expect(REG_THRESHOLD, 32'd21, "THRESHOLD written right after a core reset");
      wait_init_done();
      reg_expect(REG_PATROL_INTERVAL, 32'h400, "PATROL_INTERVAL after a core reset");
    endtask

  endclass

  testbench tb = new(inputs);

  // clocks
  initial begin
    core_clk = 1'b0;
    reg_clk = 1'b0;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_high_ns = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    fork
      forever begin
        #(period_ns - core_high_ns);
        core_clk = 1'b1;
        #(core_high_ns);
        core_clk = 1'b0;
      end
      begin
        #(REG_START_NS);
        forever begin
          #(REG_PERIOD_NS / 2.0);
          reg_clk = !reg_clk;
        end
      end
    join_none
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;


  always @(negedge core_clk) begin
    tb.core_cycle();
    ticks++;
  end

  always @(posedge reg_clk)
    reg_cycle <= reg_cycle + 1;

  always @(negedge reg_clk)
    if (reg_cycle >= rg_quiet_from && reg_cycle <= rg_quiet_to && rg_ack)
      tb.fail("rg_ack high while a reset holds it low");

  // main
  initial begin
    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "clean";
    void'($value$plusargs("seed=%d", seed));

    // the design's default CHIEN_POSITIONS sets the solver interval
    void'($value$plusargs("chien_positions=%d", chien_positions));
    iterative_cycles = 8 + (40 + chien_positions - 1) / chien_positions;
    rng = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    if (rng == 0)
      rng = 1;
    stream_rng = stream_rng ^ (seed * 32'h0001_0001);
    if (stream_rng == 0)
      stream_rng = 1;
    $display("[cycle 0] seed %0d, core_clk period %0.3f ns, %0d cycles a slow-path line", seed, period_ns, iterative_cycles);
    tb.check_encoder();
    tb.start_block();
    case (test_name)
      "clean": tb.test_clean();
      "workload": tb.test_workload();
      "failed_device": tb.test_failed_device();
      "random16": tb.test_random16();
      "marked_errors": tb.test_marked_errors();
      "credits": begin
        tb.test_credits();
        tb.start_phase("result_wait");
        tb.test_result_wait();
        tb.start_phase("retry_wait");
        tb.test_retry_wait();
      end
      "patrol": begin
        tb.test_patrol();
        tb.start_phase("patrol_request_order");
        tb.test_patrol_request_order();
        tb.start_phase("scrub_drain_order");
        tb.test_scrub_drain_order();
      end
      "learning": begin
        tb.test_learning();
        tb.start_phase("learning_init_sweep");
        tb.test_learning_init_sweep();
      end
      "registers": tb.test_registers();
      "resets": tb.test_resets();
      "contexts": tb.test_contexts();
      "patrol_log_first": tb.test_patrol_log_first();
      default: tb.fail($sformatf("no test named %s", test_name));
    endcase
    tb.finish_run();
  end

  // watchdog
  initial begin
    #300us;
    tb.fail("watchdog: the run took over 300 us of simulated time");
    tb.finish_run();
  end

endmodule
