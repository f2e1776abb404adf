// band lookups of the count store's beat selection, in a module of their own
// synthesis keeps every module as a level of hierarchy, so the lookups' ROMs cannot take the count store's band
// register into their read ports; run R2 merged a copy of it there, which left 12 registers under new names that
// the sign-off comparison with the RTL could not pair
module xs_band_table
  import xs_pkg::*;
(
  input  logic [4:0] band,
  output logic [7:0] first_beat,
  output logic [7:0] last_beat,
  output logic [3:0] last_real
);

  assign first_beat = band_first_beat(band);
  assign last_beat = band_last_beat(band);
  assign last_real = band_last_real(band);

endmodule
