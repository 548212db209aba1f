# deliberate fault: dec_valid leaves the block inverted
0,/^(\s*)wire /s//\1wire dec_valid_fault;\n\1wire /
s/\.Y\(dec_valid\)/.Y(dec_valid_fault)/
/^endmodule/i\
  INVx1_ASAP7_75t_R u_dec_valid_fault (.A(dec_valid_fault), .Y(dec_valid));
