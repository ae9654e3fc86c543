// Four-state reset bench

`timescale 1ns/1ps

module four_state_bench;

  localparam int RESET_REG_CYCLES = 8;
  localparam int IDLE_CORE_CYCLES = 1000;
  localparam int TAIL_CORE_CYCLES = 100;
  localparam int REG_TIMEOUT = 400;
  localparam int CORE_CHECK_FROM_EDGE = 5;
  localparam int REG_CHECK_FROM_EDGE = 4;
  localparam logic [15:0] REG_STATUS = 16'h0010;
  localparam logic [31:0] STATUS_IDLE = 32'h0000_0001;

  logic         core_clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         rg_req = 1'b0;
  logic [15:0]  rg_addr = '0;

  wire          cl_valid;
  wire  [6:0]   cl_tag;
  wire  [2:0]   cl_status;
  wire  [511:0] cl_data;
  wire          pr_valid;
  wire  [5:0]   pr_tag;
  wire          pr_sub;
  wire  [1:0]   pr_rank;
  wire  [4:0]   pr_bank;
  wire  [17:0]  pr_row;
  wire  [6:0]   pr_col;
  wire          sw_valid;
  wire  [5:0]   sw_tag;
  wire          sw_sub;
  wire  [1:0]   sw_rank;
  wire  [4:0]   sw_bank;
  wire  [17:0]  sw_row;
  wire  [6:0]   sw_col;
  wire  [511:0] sw_data;
  wire          rg_ack;
  wire  [31:0]  rg_rdata;
  wire  [15:0]  scan_out;

  isernia_ecc dut (
    .core_clk      (core_clk),
    .reg_clk       (reg_clk),
    .core_rst_n    (core_rst_n),
    .reg_rst_n     (reg_rst_n),
    .rr_valid      (1'b0),
    .rr_tag        (7'd0),
    .rr_data       (640'd0),
    .mh_valid      (1'b0),
    .mh_tag        (7'd0),
    .mh_sub        (1'b0),
    .mh_rank       (2'd0),
    .mh_bank       (5'd0),
    .mh_row_region (3'd0),
    .cl_valid      (cl_valid),
    .cl_tag        (cl_tag),
    .cl_status     (cl_status),
    .cl_data       (cl_data),
    .cl_credit     (1'b0),
    .pr_valid      (pr_valid),
    .pr_tag        (pr_tag),
    .pr_sub        (pr_sub),
    .pr_rank       (pr_rank),
    .pr_bank       (pr_bank),
    .pr_row        (pr_row),
    .pr_col        (pr_col),
    .pr_ready      (1'b0),
    .sw_valid      (sw_valid),
    .sw_tag        (sw_tag),
    .sw_sub        (sw_sub),
    .sw_rank       (sw_rank),
    .sw_bank       (sw_bank),
    .sw_row        (sw_row),
    .sw_col        (sw_col),
    .sw_data       (sw_data),
    .sw_ready      (1'b0),
    .rg_req        (rg_req),
    .rg_write      (1'b0),
    .rg_addr       (rg_addr),
    .rg_wdata      (32'd0),
    .rg_ack        (rg_ack),
    .rg_rdata      (rg_rdata),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // Clocks at their own periods, out of phase
  always begin
    #0.444 core_clk = 1'b1;
    #0.445 core_clk = 1'b0;
  end

  initial begin
    #3.1;
    forever #5 reg_clk = ~reg_clk;
  end

  // Count edges from the first one that samples the resets low
  int core_edge = 0;
  int reg_edge = 0;
  bit reading = 1'b0;
  bit read_done = 1'b0;
  int errors = 0;
  int core_checks = 0;
  int reg_checks = 0;
  int cl_unknown = 0;
  int pr_unknown = 0;
  int sw_unknown = 0;
  int rdata_unknown = 0;

  // Until scan insertion the scan outputs are tied low, in the RTL and in the synthesized netlist.
  // The run script sets +scan_out_tied for those designs, and then every checked bit must be 0.
  bit scan_out_tied = 1'b0;
  initial scan_out_tied = $test$plusargs("scan_out_tied");

  always @(posedge core_clk) core_edge++;
  always @(posedge reg_clk) reg_edge++;

  // Report one bad sample
  task automatic flag(string what, int edge_number, string clock_name);
    if (errors < 20) begin
      $display("four_state_bench: %s at %s edge %0d", what, clock_name, edge_number);
    end
    errors++;
  endtask

  // Check what the next core_clk edge samples
  always @(negedge core_clk) begin
    if (core_edge + 1 >= CORE_CHECK_FROM_EDGE) begin
      core_checks++;
      if ($isunknown(cl_valid)) flag($sformatf("cl_valid is %b", cl_valid), core_edge + 1, "core_clk");
      else if (cl_valid) flag("cl_valid is 1 in idle", core_edge + 1, "core_clk");
      if ($isunknown(pr_valid)) flag($sformatf("pr_valid is %b", pr_valid), core_edge + 1, "core_clk");
      else if (pr_valid) flag("pr_valid is 1 in idle", core_edge + 1, "core_clk");
      if ($isunknown(sw_valid)) flag($sformatf("sw_valid is %b", sw_valid), core_edge + 1, "core_clk");
      else if (sw_valid) flag("sw_valid is 1 in idle", core_edge + 1, "core_clk");
      if ($isunknown(scan_out[14:0])) flag($sformatf("scan_out[14:0] is %b", scan_out[14:0]), core_edge + 1, "core_clk");
      else if (scan_out_tied && scan_out[14:0] != '0) begin
        flag($sformatf("scan_out[14:0] is %b, not tied low", scan_out[14:0]), core_edge + 1, "core_clk");
      end
      if (cl_valid === 1'b1 && $isunknown({cl_tag, cl_status, cl_data})) begin
        flag("cl_* payload unknown with cl_valid", core_edge + 1, "core_clk");
      end
      if (pr_valid === 1'b1 && $isunknown({pr_tag, pr_sub, pr_rank, pr_bank, pr_row, pr_col})) begin
        flag("pr_* payload unknown with pr_valid", core_edge + 1, "core_clk");
      end
      if (sw_valid === 1'b1 && $isunknown({sw_tag, sw_sub, sw_rank, sw_bank, sw_row, sw_col, sw_data})) begin
        flag("sw_* payload unknown with sw_valid", core_edge + 1, "core_clk");
      end
      cl_unknown += $isunknown({cl_tag, cl_status, cl_data});
      pr_unknown += $isunknown({pr_tag, pr_sub, pr_rank, pr_bank, pr_row, pr_col});
      sw_unknown += $isunknown({sw_tag, sw_sub, sw_rank, sw_bank, sw_row, sw_col, sw_data});
    end
  end

  // Check what the next reg_clk edge samples
  always @(negedge reg_clk) begin
    if (reg_edge + 1 >= REG_CHECK_FROM_EDGE) begin
      reg_checks++;
      if ($isunknown(scan_out[15])) flag("scan_out[15] is unknown", reg_edge + 1, "reg_clk");
      else if (scan_out_tied && scan_out[15]) flag("scan_out[15] is 1, not tied low", reg_edge + 1, "reg_clk");
      if ($isunknown(rg_ack)) flag($sformatf("rg_ack is %b", rg_ack), reg_edge + 1, "reg_clk");
      else if (rg_ack && !reading) flag("rg_ack is 1 without a request", reg_edge + 1, "reg_clk");
      else if (rg_ack && $isunknown(rg_rdata)) flag($sformatf("rg_rdata is %h", rg_rdata), reg_edge + 1, "reg_clk");
      else if (!rg_ack) rdata_unknown += $isunknown(rg_rdata);
    end
  end

  initial begin
    $display("four_state_bench: scan_out checked %s", scan_out_tied ? "known and tied low" : "known");
    $display("four_state_bench: resets low for %0d reg_clk cycles", RESET_REG_CYCLES);
    repeat (RESET_REG_CYCLES) @(posedge reg_clk);

    // Release the resets
    @(negedge reg_clk) reg_rst_n = 1'b1;
    @(negedge core_clk) core_rst_n = 1'b1;
    $display("four_state_bench: resets released at core_clk edge %0d, reg_clk edge %0d", core_edge, reg_edge);
    repeat (IDLE_CORE_CYCLES) @(negedge core_clk);
    $display("four_state_bench: %0d idle core_clk cycles done", IDLE_CORE_CYCLES);

    // Read STATUS through a four-phase handshake
    @(negedge reg_clk);
    reading = 1'b1;
    rg_addr = REG_STATUS;
    rg_req = 1'b1;
    fork
      begin
        wait (rg_ack === 1'b1);
        @(negedge reg_clk);
        if (rg_rdata !== STATUS_IDLE) begin
          flag($sformatf("STATUS reads %h, not %h", rg_rdata, STATUS_IDLE), reg_edge + 1, "reg_clk");
        end
        rg_req = 1'b0;
        wait (rg_ack === 1'b0);
        read_done = 1'b1;
      end
      begin
        repeat (REG_TIMEOUT) @(negedge reg_clk);
      end
    join_any
    disable fork;
    if (!read_done) flag("STATUS read got no handshake", reg_edge, "reg_clk");
    @(negedge reg_clk) reading = 1'b0;
    if (read_done) $display("four_state_bench: STATUS read done");
    repeat (TAIL_CORE_CYCLES) @(negedge core_clk);
    // Let the checks of this last falling edge finish before the summary: a check that calls flag
    // can otherwise be overtaken within the time step and its error left out of the count.
    #0.1;

    $display("four_state_bench: %0d core_clk edges checked from edge %0d and %0d reg_clk edges from edge %0d, %0d errors",
             core_checks, CORE_CHECK_FROM_EDGE, reg_checks, REG_CHECK_FROM_EDGE, errors);
    $display("four_state_bench: unknown while not qualified (allowed): cl_* %0d, pr_* %0d, sw_* %0d, rg_rdata %0d cycles",
             cl_unknown, pr_unknown, sw_unknown, rdata_unknown);
    if (errors != 0 || core_checks == 0 || reg_checks == 0) begin
      $display("four_state_bench: FAIL");
      $fatal(1);
    end
    $display("four_state_bench: PASS");
    $finish;
  end

endmodule
