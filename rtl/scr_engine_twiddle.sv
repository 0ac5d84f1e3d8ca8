// Transform engine twiddle table

module scr_engine_twiddle
  import scr_twiddle_pkg::*;
(
  input  logic [$clog2(TWIDDLE_POINTS)-1:0] address,
  output logic signed [11:0]                cosine,
  output logic signed [11:0]                sine
);

  // Read the tables through arrays, because a part select at a variable offset
  // into these top-first vectors synthesized to over three times the area
  logic signed [11:0] cosine_table [TWIDDLE_POINTS];
  logic signed [11:0] sine_table   [TWIDDLE_POINTS];

  for (genvar n = 0; n < TWIDDLE_POINTS; n++) begin : g_entry
    assign cosine_table[n] = TWIDDLE_COS[(TWIDDLE_POINTS-1-n)*12 +: 12];
    assign sine_table[n]   = TWIDDLE_SIN[(TWIDDLE_POINTS-1-n)*12 +: 12];
  end

  assign cosine = cosine_table[address];
  assign sine   = sine_table[address];

endmodule
