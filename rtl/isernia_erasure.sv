// Erasure product and erasure values

module isernia_erasure (
  input  logic         clock,
  input  logic         scan_enable,
  input  logic         line_valid_r1,
  input  logic         line_valid_r2,
  input  logic         mark_valid,
  input  logic [3:0]   mark_device,
  input  logic [127:0] syndromes,
  output logic [1:0]   remainder_zero,
  output logic [63:0]  erasure_values
);

  logic [383:0] constants;
  logic [63:0]  gamma_matrix [1:4];
  logic [7:0]   value_constant [4][4];
  logic         constant_gated_clock;
  logic [1:0]   value_gated_clock;

  // Expand a coefficient into its multiplication matrix, column i being the coefficient times alpha^i
  function automatic logic [63:0] coefficient_matrix(input logic [7:0] coefficient);
    logic [63:0] matrix;
    logic [7:0]  column;
    column = coefficient;
    for (int i = 0; i < 8; i++) begin
      matrix[8*i +: 8] = column;
      column = isernia_gf_pkg::gf_multiply_alpha(column);
    end
    return matrix;
  endfunction

  // Multiply a value by a coefficient given as its matrix
  function automatic logic [7:0] matrix_multiply(input logic [63:0] matrix, input logic [7:0] value);
    logic [7:0] product;
    product = '0;
    for (int i = 0; i < 8; i++) begin
      product = product ^ (matrix[8*i +: 8] & {8{value[i]}});
    end
    return product;
  endfunction

  // Build one table row: the matrices of Gamma_1..Gamma_4 in bits 255:0, then C[k][s] in bits
  // 256+32k+8s. Gamma(x) = (1 + X_0 x)..(1 + X_3 x) with X_k = alpha^(39-4d-k). Row k of C is
  // the Lagrange basis polynomial of X_k, which inverts the Vandermonde system S_s = sum X_k^s e_k.
  // The check devices 8 and 9 get C = 0, because their values never reach the data lanes.
  // Gamma is kept as matrices because T4..T7 and their zero check are the longest path into R3.
  function automatic logic [383:0] erasure_row(input int device);
    logic [7:0] locator [4];
    logic [7:0] product [5];
    logic [7:0] basis [4];
    logic [7:0] denominator;
    logic [383:0] row;
    row = '0;
    for (int k = 0; k < 4; k++) begin
      locator[k] = isernia_gf_pkg::gf_alpha_power(39 - 4 * device - k);
    end
    for (int degree = 0; degree < 5; degree++) begin
      product[degree] = (degree == 0) ? 8'h01 : 8'h00;
    end
    for (int k = 0; k < 4; k++) begin
      for (int degree = k + 1; degree > 0; degree--) begin
        product[degree] = product[degree] ^ isernia_gf_pkg::gf_multiply(product[degree-1], locator[k]);
      end
    end
    for (int degree = 1; degree <= 4; degree++) begin
      row[64*(degree-1) +: 64] = coefficient_matrix(product[degree]);
    end
    if (device < 8) begin
      for (int k = 0; k < 4; k++) begin
        for (int degree = 0; degree < 4; degree++) begin
          basis[degree] = (degree == 0) ? 8'h01 : 8'h00;
        end
        denominator = 8'h01;
        for (int other = 0; other < 4; other++) begin
          if (other != k) begin
            for (int degree = 3; degree > 0; degree--) begin
              basis[degree] = basis[degree-1] ^ isernia_gf_pkg::gf_multiply(basis[degree], locator[other]);
            end
            basis[0] = isernia_gf_pkg::gf_multiply(basis[0], locator[other]);
            denominator = isernia_gf_pkg::gf_multiply(denominator, locator[k] ^ locator[other]);
          end
        end
        for (int power = 0; power < 4; power++) begin
          row[256+32*k+8*power +: 8] = isernia_gf_pkg::gf_multiply(basis[power], isernia_gf_pkg::gf_inverse(denominator));
        end
      end
    end
    return row;
  endfunction

  // Evaluate the rows of all ten devices once, row d in bits 384d+383:384d
  function automatic logic [3839:0] erasure_table();
    logic [3839:0] rows;
    for (int device = 0; device < 10; device++) begin
      rows[384*device +: 384] = erasure_row(device);
    end
    return rows;
  endfunction

  localparam logic [3839:0] TABLE = erasure_table();

  // The column of one bit over the devices, zero above device 9
  function automatic logic [15:0] bit_column(input int bit_index);
    logic [15:0] column;
    column = '0;
    for (int device = 0; device < 10; device++) begin
      column[device] = TABLE[384*device + bit_index];
    end
    return column;
  endfunction

  // The lowest bit with the same column
  function automatic int first_equal(input int bit_index);
    for (int other = 0; other < bit_index; other++) begin
      if (bit_column(other) == bit_column(bit_index)) begin
        return other;
      end
    end
    return bit_index;
  endfunction

  // Rank R2: constants of the marked device
  // A line without a mark gets all-zero constants, so its erasure values are zero.
  isernia_clock_gate constant_gate (
    .clock       (clock),
    .enable      (line_valid_r1),
    .test_enable (scan_enable),
    .gated_clock (constant_gated_clock)
  );

  // Store one register for each distinct column
  // A bit that is zero in every row is a constant, and bits with equal columns share the register
  // of the lowest one, so the RTL holds the same registers as the netlist.
  for (genvar bit_index = 0; bit_index < 384; bit_index++) begin : constant_bit
    localparam logic [15:0] COLUMN = bit_column(bit_index);
    localparam int          FIRST  = first_equal(bit_index);

    if (COLUMN == '0) begin : zero
      assign constants[bit_index] = 1'b0;
    end else if (FIRST == bit_index) begin : stored
      logic value;

      always_ff @(posedge constant_gated_clock) begin
        if (mark_valid && (mark_device < 4'd10)) begin
          value <= COLUMN[mark_device];
        end else begin
          value <= 1'b0;
        end
      end

      assign constants[bit_index] = value;
    end else begin : shared
      assign constants[bit_index] = constants[FIRST];
    end
  end

  for (genvar degree = 1; degree <= 4; degree++) begin : gamma_coefficient
    assign gamma_matrix[degree] = constants[64*(degree-1) +: 64];
  end

  for (genvar k = 0; k < 4; k++) begin : constant_row
    for (genvar power = 0; power < 4; power++) begin : constant_column
      assign value_constant[k][power] = constants[256+32*k+8*power +: 8];
    end
  end

  // Rank R3: remainder zero flags and erasure values
  for (genvar codeword = 0; codeword < 2; codeword++) begin : erasure_codeword
    logic [7:0]  syndrome [8];
    logic [31:0] remainder;
    logic [31:0] values;

    for (genvar power = 0; power < 8; power++) begin : syndrome_byte
      assign syndrome[power] = syndromes[64*codeword+8*power +: 8];
    end

    // Form T4..T7 of Gamma * S
    for (genvar power = 4; power < 8; power++) begin : remainder_term
      always_comb begin
        remainder[8*(power-4) +: 8] = syndrome[power];
        for (int degree = 1; degree <= 4; degree++) begin
          remainder[8*(power-4) +: 8] ^= matrix_multiply(gamma_matrix[degree], syndrome[power-degree]);
        end
      end
    end

    // Form e_k from S0..S3
    for (genvar k = 0; k < 4; k++) begin : erasure_value
      always_comb begin
        values[8*k +: 8] = '0;
        for (int power = 0; power < 4; power++) begin
          values[8*k +: 8] ^= isernia_gf_pkg::gf_multiply(value_constant[k][power], syndrome[power]);
        end
      end
    end

    isernia_clock_gate value_gate (
      .clock       (clock),
      .enable      (line_valid_r2),
      .test_enable (scan_enable),
      .gated_clock (value_gated_clock[codeword])
    );

    logic        remainder_flag;
    logic [31:0] value_word;

    always_ff @(posedge value_gated_clock[codeword]) begin
      remainder_flag <= remainder == '0;
      value_word     <= values;
    end

    assign remainder_zero[codeword]          = remainder_flag;
    assign erasure_values[32*codeword +: 32] = value_word;
  end

endmodule
