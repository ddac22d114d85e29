// Cyclic Gray code of the elastic buffer pointers

package cpr_gray_pkg;

  localparam int unsigned PointerWidthMax = 8;

  typedef logic [PointerWidthMax-1:0] pointer_t;

  // Width of a pointer counting modulo 2 * depth
  function automatic int unsigned pointer_width(input int unsigned depth);
    return $clog2(2 * depth);
  endfunction

  // Start of the 2 * depth codes taken from the middle of the reflected code
  function automatic pointer_t code_offset(input int unsigned depth);
    int unsigned span;
    span = 1 << pointer_width(depth);
    return pointer_t'(span / 2 - depth);
  endfunction

  // Map a count 0 .. 2 * depth - 1 to its code
  function automatic pointer_t gray_encode(input pointer_t count, input int unsigned depth);
    pointer_t value;
    value = count + code_offset(depth);
    return value ^ (value >> 1);
  endfunction

  // Map a code back to its count
  function automatic pointer_t gray_decode(input pointer_t code, input int unsigned depth);
    pointer_t value;
    value = code;
    for (int i = PointerWidthMax - 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ code[i];
    end
    return value - code_offset(depth);
  endfunction

endpackage
