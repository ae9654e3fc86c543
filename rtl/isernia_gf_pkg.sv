// GF(2^8) arithmetic

package isernia_gf_pkg;

  localparam logic [8:0] FIELD_POLYNOMIAL = 9'h11D;
  localparam int         FIELD_ORDER      = 255;

  // Multiply by alpha
  function automatic logic [7:0] gf_multiply_alpha(input logic [7:0] a);
    return {a[6:0], 1'b0} ^ (a[7] ? FIELD_POLYNOMIAL[7:0] : 8'h00);
  endfunction

  // Multiply two elements
  function automatic logic [7:0] gf_multiply(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = 8'h00;
    shifted = a;
    for (int i = 0; i < 8; i++) begin
      product = product ^ (b[i] ? shifted : 8'h00);
      shifted = gf_multiply_alpha(shifted);
    end
    return product;
  endfunction

  // Raise alpha to a power
  // The loop count depends on the exponent, so call this with constants only.
  function automatic logic [7:0] gf_alpha_power(input int exponent);
    logic [7:0] value;
    int         reduced;
    reduced = exponent % FIELD_ORDER;
    if (reduced < 0) begin
      reduced = reduced + FIELD_ORDER;
    end
    value = 8'h01;
    for (int i = 0; i < reduced; i++) begin
      value = gf_multiply_alpha(value);
    end
    return value;
  endfunction

  // Invert an element, zero giving zero
  // a^254 = a^2 a^4 ... a^128, seven squares and seven products. Use it for constants only.
  function automatic logic [7:0] gf_inverse(input logic [7:0] a);
    logic [7:0] result;
    logic [7:0] power;
    result = 8'h01;
    power  = a;
    for (int i = 1; i < 8; i++) begin
      power  = gf_multiply(power, power);
      result = gf_multiply(result, power);
    end
    return result;
  endfunction

  // Composite field GF((2^4)^2)
  // Division is shallower and smaller in the composite field. The subfield is
  // GF(2)[z]/(z^4 + z + 1) and the extension is GF(16)[Y]/(Y^2 + Y + GF16_NU).
  // A composite value a Y + b holds a in bits 7:4. The isomorphism maps z to
  // 0x4E and Y to 0x57. Bit j of a mapped value is the parity of the input bits
  // selected by row j, which sits in bits 8j+7:8j.
  localparam logic [3:0]  GF16_NU      = 4'hF;
  localparam logic [63:0] TO_COMPOSITE = 64'h2064_1A90_4280_922B;
  localparam logic [63:0] TO_FIELD     = 64'h041A_8014_26DA_12B5;

  // Map into the composite field
  function automatic logic [7:0] gf_to_composite(input logic [7:0] value);
    logic [7:0] mapped;
    for (int j = 0; j < 8; j++) begin
      mapped[j] = ^(TO_COMPOSITE[8*j +: 8] & value);
    end
    return mapped;
  endfunction

  // Map back from the composite field
  function automatic logic [7:0] gf_from_composite(input logic [7:0] value);
    logic [7:0] mapped;
    for (int j = 0; j < 8; j++) begin
      mapped[j] = ^(TO_FIELD[8*j +: 8] & value);
    end
    return mapped;
  endfunction

  // Multiply in GF(16)
  function automatic logic [3:0] gf16_multiply(input logic [3:0] a, input logic [3:0] b);
    logic [3:0] product;
    logic [3:0] shifted;
    product = 4'h0;
    shifted = a;
    for (int i = 0; i < 4; i++) begin
      product = product ^ (b[i] ? shifted : 4'h0);
      shifted = {shifted[2:0], 1'b0} ^ (shifted[3] ? 4'h3 : 4'h0);
    end
    return product;
  endfunction

  // Invert in GF(16), zero giving zero
  function automatic logic [3:0] gf16_inverse(input logic [3:0] a);
    logic [3:0] result;
    result = 4'h0;
    for (int candidate = 1; candidate < 16; candidate++) begin
      if (gf16_multiply(a, 4'(candidate)) == 4'h1) begin
        result = 4'(candidate);
      end
    end
    return result;
  endfunction

endpackage
