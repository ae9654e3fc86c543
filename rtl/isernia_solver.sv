// Key-equation solver

module isernia_solver #(
  parameter int CHIEN_POSITIONS = 20
) (
  input  logic         clock,
  input  logic         reset,
  input  logic         start,
  input  logic [63:0]  syndromes,
  input  logic         erasure_valid,
  input  logic [3:0]   erasure_device,
  output logic         ready,
  output logic         done,
  output logic         failed,
  output logic [319:0] error_values
);

  import isernia_gf_pkg::*;

  localparam int ELEMENTS          = 15;
  localparam int LOCATOR_BASE      = 6;
  localparam int POSITIONS         = 40;
  localparam int GROUPS            = (POSITIONS + CHIEN_POSITIONS - 1) / CHIEN_POSITIONS;
  localparam int GROUP_BITS        = GROUPS > 1 ? $clog2(GROUPS) : 1;
  localparam int ELEMENTS_PER_COPY = 3;
  localparam int COPIES            = ELEMENTS / ELEMENTS_PER_COPY;

  localparam logic [7:0] ALPHA_INVERSE = gf_alpha_power(-1);

  // Build the per-cycle Chien step of each element
  // Elements 0 to 5 hold Omega_i and step by alpha^(-N (i + 8)), elements 6 to 12
  // hold Lambda_j and step by alpha^(-N j). Elements 13 and 14 only feed the
  // degree check and hold.
  function automatic logic [7:0] search_factor(input int element);
    if (element < LOCATOR_BASE) begin
      return gf_alpha_power(-CHIEN_POSITIONS * (element + 8));
    end else if (element < LOCATOR_BASE + 7) begin
      return gf_alpha_power(-CHIEN_POSITIONS * (element - LOCATOR_BASE));
    end
    return 8'h01;
  endfunction

  // Build the first locator of each device, alpha^(39 - 4d)
  function automatic logic [127:0] device_locators();
    logic [127:0] locators;
    for (int device = 0; device < 16; device++) begin
      locators[8*device +: 8] = gf_alpha_power(39 - 4 * device);
    end
    return locators;
  endfunction

  localparam logic [127:0] DEVICE_LOCATORS = device_locators();

  logic                    load;
  logic                    iterating;
  logic [2:0]              iteration;
  logic                    searching;
  logic [GROUP_BITS-1:0]   search_group;
  logic                    last_group;
  logic                    marked;
  logic                    erasure_step;
  logic                    next_locator;
  logic signed [4:0]       k;
  logic                    k_swap;
  logic [COPIES-1:0][7:0]  discrepancy;
  logic [COPIES-1:0][7:0]  gamma;
  logic [COPIES-1:0]       swap;
  logic [ELEMENTS-1:0][7:0] delta;

  // Only element 0 passes its update on, to the discrepancy copies.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ELEMENTS-1:0][7:0] update;
  /* verilator lint_on UNUSEDSIGNAL */

  // Sequence the iterations and the search
  // The phase flags and ready are registered, because load, iterating and
  // searching each select several hundred register inputs.
  logic last_iteration;
  logic iterating_next;
  logic searching_next;
  logic last_group_next;

  assign load           = start && ready;
  assign last_iteration = iterating && iteration == 3'd7;
  assign iterating_next = load || (iterating && iteration != 3'd7);
  assign searching_next = last_iteration || (searching && !last_group);

  if (GROUPS == 1) begin : single_group
    assign last_group_next = last_iteration;
  end else begin : several_groups
    assign last_group_next = searching && search_group == GROUP_BITS'(GROUPS - 2);
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      iterating  <= 1'b0;
      searching  <= 1'b0;
      last_group <= 1'b0;
      ready      <= 1'b1;
    end else begin
      iterating  <= iterating_next;
      searching  <= searching_next;
      last_group <= last_group_next;
      ready      <= !iterating_next && (!searching_next || last_group_next);
    end
  end

  always_ff @(posedge clock) begin
    if (last_iteration) begin
      search_group <= '0;
    end else if (searching) begin
      search_group <= search_group + GROUP_BITS'(1);
    end
  end

  // Step through the erasure phase
  // A marked line spends iterations 0 to 3 on its four locators.
  always_ff @(posedge clock) begin
    if (load) begin
      iteration    <= 3'd0;
      marked       <= erasure_valid;
      erasure_step <= erasure_valid;
      next_locator <= erasure_valid;
    end else if (iterating) begin
      iteration    <= iteration + 3'd1;
      erasure_step <= erasure_step && iteration != 3'd3;
      next_locator <= next_locator && iteration != 3'd2;
    end
  end

  // Track k = r - 2L
  assign k_swap = !erasure_step && delta[0] != 8'h00 && !k[4];

  always_ff @(posedge clock) begin
    if (load) begin
      k <= 5'sd0;
    end else if (iterating && !erasure_step) begin
      k <= k_swap ? -k - 5'sd1 : k + 5'sd1;
    end
  end

  // Copy the discrepancy and gamma per three elements
  // One register each would drive about 110 multiplier inputs, which does not
  // fit the one-cycle iteration. The keep attribute stops synthesis from merging
  // the copies back into one.
  for (genvar c = 0; c < COPIES; c++) begin : copies
    assign swap[c] = !erasure_step && discrepancy[c] != 8'h00 && !k[4];

    // Load the discrepancy
    // In the first three erasure steps it carries the next locator instead.
    (* keep *)
    always_ff @(posedge clock) begin
      if (load) begin
        discrepancy[c] <= erasure_valid ? DEVICE_LOCATORS[8*erasure_device +: 8] : syndromes[7:0];
      end else if (iterating && next_locator) begin
        discrepancy[c] <= gf_multiply(discrepancy[c], ALPHA_INVERSE);
      end else if (iterating) begin
        discrepancy[c] <= update[0];
      end
    end

    // Load gamma
    (* keep *)
    always_ff @(posedge clock) begin
      if (load) begin
        gamma[c] <= 8'h01;
      end else if (iterating && swap[c]) begin
        gamma[c] <= discrepancy[c];
      end
    end
  end

  // Processing elements
  // Element 14 starts at 1 and elements 8 to 13 at 0.
  for (genvar i = 0; i < ELEMENTS; i++) begin : elements
    logic [7:0] initial_value;
    logic [7:0] delta_above;

    if (i < 8) begin : syndrome_start
      assign initial_value = syndromes[8*i +: 8];
    end else if (i == ELEMENTS - 1) begin : one_start
      assign initial_value = 8'h01;
    end else begin : zero_start
      assign initial_value = 8'h00;
    end

    if (i < ELEMENTS - 1) begin : inner
      assign delta_above = delta[i+1];
    end else begin : edge_element
      assign delta_above = 8'h00;
    end

    isernia_ribm_element #(
      .SEARCH_FACTOR (search_factor(i))
    ) element (
      .clock         (clock),
      .load          (load),
      .iterate       (iterating),
      .search        (searching),
      .erasure_step  (erasure_step),
      .swap          (swap[i / ELEMENTS_PER_COPY]),
      .initial_value (initial_value),
      .gamma         (gamma[i / ELEMENTS_PER_COPY]),
      .discrepancy   (discrepancy[i / ELEMENTS_PER_COPY]),
      .delta_above   (delta_above),
      .delta         (delta[i]),
      .update        (update[i])
    );
  end

  // Check the locator against its length
  // A locator whose degree differs from L cannot give a codeword even when its
  // roots all fall in the 40 positions, so it fails. After the last iteration
  // L = (8 - k) / 2, or (12 - k) / 2 for a marked line because its k restarts at
  // 0 with L = 4. The code corrects the line only with k >= 0.
  logic [2:0] degree;
  logic       length_match;
  logic [2:0] locator_degree;
  logic       locator_consistent;

  always_comb begin
    degree = 3'd0;
    for (int j = 1; j < 7; j++) begin
      if (delta[LOCATOR_BASE+j] != 8'h00) begin
        degree = 3'(j);
      end
    end
  end

  assign length_match = !k[4] && delta[13] == 8'h00 && delta[14] == 8'h00 && {2'b00, degree, 1'b0} + {k[4], k} == (marked ? 6'd12 : 6'd8);

  always_ff @(posedge clock) begin
    if (searching && search_group == '0) begin
      locator_degree     <= degree;
      locator_consistent <= length_match;
    end
  end

  // The search flag captures every lane
  // Copies of the flag would be equal registers, which synthesis merges, so the flag drives
  // the lanes itself and the flow buffers its fan-out.
  logic [CHIEN_POSITIONS-1:0] capture;

  assign capture = {CHIEN_POSITIONS{searching}};

  // Chien search
  logic [CHIEN_POSITIONS-1:0]      roots;
  logic [CHIEN_POSITIONS-1:0][7:0] denominators;
  logic [CHIEN_POSITIONS-1:0][7:0] numerators;

  isernia_chien #(
    .CHIEN_POSITIONS (CHIEN_POSITIONS)
  ) chien (
    .clock        (clock),
    .capture      (capture),
    .last_group   (last_group),
    .locator      (delta[LOCATOR_BASE+6:LOCATOR_BASE]),
    .evaluator    (delta[LOCATOR_BASE-1:0]),
    .roots        (roots),
    .denominators (denominators),
    .numerators   (numerators)
  );

  // Follow each group through the Forney stages
  logic                  chien_valid;
  logic [GROUP_BITS-1:0] chien_group;
  logic                  forney_valid;
  logic [GROUP_BITS-1:0] forney_group;
  logic                  forney_last;

  assign forney_last = forney_group == GROUP_BITS'(GROUPS - 1);

  always_ff @(posedge clock) begin
    if (reset) begin
      chien_valid  <= 1'b0;
      forney_valid <= 1'b0;
      done         <= 1'b0;
    end else begin
      chien_valid  <= searching;
      forney_valid <= chien_valid;
      done         <= forney_valid && forney_last;
    end
  end

  always_ff @(posedge clock) begin
    chien_group  <= search_group;
    forney_group <= chien_group;
  end

  // Forney error values
  isernia_forney #(
    .CHIEN_POSITIONS (CHIEN_POSITIONS)
  ) forney (
    .clock        (clock),
    .roots        (roots),
    .denominators (denominators),
    .numerators   (numerators),
    .error_values (error_values)
  );

  // Count the roots
  // The count is kept modulo 8. A locator that passes the length check has
  // degree 6 or less and no more roots than its degree, so its count never
  // wraps. The lanes are counted in chunks of 8 and registered, then added.
  localparam int CHUNKS = (CHIEN_POSITIONS + 7) / 8;

  logic [CHUNKS-1:0][2:0] chunk_sums;
  logic [CHUNKS-1:0][2:0] chunk_roots;
  logic [2:0]             root_count;
  logic [2:0]             root_total;

  always_comb begin
    chunk_sums = '0;
    for (int m = 0; m < CHIEN_POSITIONS; m++) begin
      chunk_sums[m/8] = chunk_sums[m/8] + 3'(roots[m]);
    end
  end

  always_ff @(posedge clock) begin
    chunk_roots <= chunk_sums;
  end

  always_comb begin
    root_total = forney_group == '0 ? 3'd0 : root_count;
    for (int c = 0; c < CHUNKS; c++) begin
      root_total = root_total + chunk_roots[c];
    end
  end

  always_ff @(posedge clock) begin
    if (forney_valid) begin
      root_count <= root_total;
    end
  end

  // Fail when the roots do not match the locator
  always_ff @(posedge clock) begin
    if (forney_valid && forney_last) begin
      failed <= !locator_consistent || root_total != locator_degree;
    end
  end

`ifndef SYNTHESIS
  logic       checked_load;
  logic       checked_iterating;
  logic [2:0] checked_iteration;

  // Check one iteration per cycle
  always @(posedge clock) begin
    checked_load      <= load && !reset;
    checked_iterating <= iterating && !reset;
    checked_iteration <= iteration;
    if (!reset && checked_load) begin
      assert (iterating && iteration == 3'd0);
    end
    if (!reset && checked_iterating && checked_iteration != 3'd7) begin
      assert (iterating && iteration == checked_iteration + 3'd1);
    end
    if (!reset && start) begin
      assert (ready);
    end
  end
`endif

endmodule
