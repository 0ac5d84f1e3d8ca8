// Transform engine twiddle table

module scr_engine_twiddle
  import scr_twiddle_pkg::*;
(
  input  logic [$clog2(TWIDDLE_POINTS)-1:0] address,
  output logic signed [11:0]                cosine,
  output logic signed [11:0]                sine
);

  assign cosine = TWIDDLE_COS[address];
  assign sine   = TWIDDLE_SIN[address];

endmodule
