# Bad case of the top's scan flush: u_sc1's chains 2 and 3 reach the top's
# scan_out[8] and scan_out[7], each the other's port. Applied by sed to the
# committed netlist small_top.v.
/^ cpr_subc u_sc1 /,/;/ {
  s/scan_out\[8\],$/scan_out[7],/
  t
  s/scan_out\[7\],$/scan_out[8],/
}
