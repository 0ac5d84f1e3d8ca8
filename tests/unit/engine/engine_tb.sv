// Transform engine unit testbench

module engine_tb;
  import scr_pkg::*;

  localparam int MAX_SLOTS = 64;
  localparam int START = 8;
  localparam int FIRST_OUTPUT = POINTS - 1 + ENGINE_DEPTH;
  localparam int TAIL = 2 * POINTS;
  localparam int ERROR_LIMIT = 20;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 scan_en = 1'b0;
  logic                 any_enable = 1'b0;
  logic                 in_valid = 1'b0;
  logic                 in_inverse = 1'b0;
  logic [1:0]           in_beam = '0;
  logic [IN_BITS-1:0]   in_re = '0;
  logic [IN_BITS-1:0]   in_im = '0;
  logic                 out_valid;
  logic                 out_inverse;
  logic [1:0]           out_beam;
  logic [HALF_BITS-1:0] out_index;
  logic [LANE_BITS-1:0] out_even_re;
  logic [LANE_BITS-1:0] out_even_im;
  logic [LANE_BITS-1:0] out_odd_re;
  logic [LANE_BITS-1:0] out_odd_im;

  scr_engine dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .any_enable  (any_enable),
    .in_valid    (in_valid),
    .in_inverse  (in_inverse),
    .in_beam     (in_beam),
    .in_re       (in_re),
    .in_im       (in_im),
    .out_valid   (out_valid),
    .out_inverse (out_inverse),
    .out_beam    (out_beam),
    .out_index   (out_index),
    .out_even_re (out_even_re),
    .out_even_im (out_even_im),
    .out_odd_re  (out_odd_re),
    .out_odd_im  (out_odd_im)
  );

  always #3.75 clk = ~clk;

  // Vectors
  int slot_count;
  int slot_kind    [MAX_SLOTS];
  int slot_valid   [MAX_SLOTS];
  int slot_inverse [MAX_SLOTS];
  int slot_beam    [MAX_SLOTS];
  int slot_enable  [MAX_SLOTS];
  int slot_first   [MAX_SLOTS];

  logic [IN_BITS-1:0]   input_re [MAX_SLOTS * POINTS];
  logic [IN_BITS-1:0]   input_im [MAX_SLOTS * POINTS];
  logic [HALF_BITS-1:0] expect_index   [MAX_SLOTS * HALF];
  logic [LANE_BITS-1:0] expect_even_re [MAX_SLOTS * HALF];
  logic [LANE_BITS-1:0] expect_even_im [MAX_SLOTS * HALF];
  logic [LANE_BITS-1:0] expect_odd_re  [MAX_SLOTS * HALF];
  logic [LANE_BITS-1:0] expect_odd_im  [MAX_SLOTS * HALF];
  int                   expect_slot    [MAX_SLOTS * HALF];
  int                   expect_at      [int];

  int errors = 0;
  int checked = 0;
  int last_cycle;

  task automatic fail(input string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("FAIL engine_tb: %s", message);
  endtask

  task automatic load_vectors(input string folder);
    int file;
    int fields;
    int points;
    int outputs;
    int value [5];

    file = $fopen({folder, "/schedule.txt"}, "r");
    if (file == 0)
      $fatal(1, "FAIL engine_tb: cannot open %s/schedule.txt", folder);
    slot_count = 0;
    points = 0;
    outputs = 0;
    while (slot_count < MAX_SLOTS) begin
      fields = $fscanf(file, "%d %d %d %d %d", value[0], value[1], value[2], value[3], value[4]);
      if (fields != 5)
        break;
      slot_kind[slot_count]    = value[0];
      slot_valid[slot_count]   = value[1];
      slot_inverse[slot_count] = value[2];
      slot_beam[slot_count]    = value[3];
      slot_enable[slot_count]  = value[4];
      slot_first[slot_count]   = points;
      if (value[0] != 0)
        points += POINTS;
      slot_count++;
    end
    $fclose(file);

    file = $fopen({folder, "/input.hex"}, "r");
    if (file == 0)
      $fatal(1, "FAIL engine_tb: cannot open %s/input.hex", folder);
    for (int i = 0; i < points; i++) begin
      fields = $fscanf(file, "%h %h", input_re[i], input_im[i]);
      if (fields != 2)
        $fatal(1, "FAIL engine_tb: input.hex ends at point %0d of %0d", i, points);
    end
    $fclose(file);

    // Place every expected output at its cycle
    file = $fopen({folder, "/expect.hex"}, "r");
    if (file == 0)
      $fatal(1, "FAIL engine_tb: cannot open %s/expect.hex", folder);
    for (int s = 0; s < slot_count; s++) begin
      if (slot_kind[s] == 0 || slot_valid[s] == 0)
        continue;
      for (int m = 0; m < HALF; m++) begin
        fields = $fscanf(file, "%h %h %h %h %h", expect_index[outputs], expect_even_re[outputs],
                         expect_even_im[outputs], expect_odd_re[outputs], expect_odd_im[outputs]);
        if (fields != 5)
          $fatal(1, "FAIL engine_tb: expect.hex ends at output %0d", outputs);
        expect_slot[outputs] = s;
        expect_at[START + s * POINTS + FIRST_OUTPUT + m] = outputs;
        outputs++;
      end
    end
    $fclose(file);

    last_cycle = START + slot_count * POINTS + TAIL;
    $display("engine_tb: N = %0d, depth %0d, %0d slots, %0d input points, %0d expected outputs",
             POINTS, ENGINE_DEPTH, slot_count, points, outputs);
  endtask

  // Drive the inputs of one cycle
  task automatic drive(input int cycle);
    int slot;
    int point;

    in_valid   = 1'b0;
    in_inverse = 1'b0;
    in_beam    = '0;
    in_re      = IN_BITS'($urandom);
    in_im      = IN_BITS'($urandom);
    any_enable = 1'b0;
    if (cycle < START || cycle >= START + slot_count * POINTS)
      return;

    slot  = (cycle - START) / POINTS;
    point = (cycle - START) % POINTS;
    case (slot_enable[slot])
      0:       any_enable = 1'b0;
      1:       any_enable = 1'b1;
      default: any_enable = point < POINTS - 7;
    endcase
    if (slot_kind[slot] == 0)
      return;

    in_valid   = slot_valid[slot] != 0;
    in_inverse = slot_inverse[slot] != 0;
    in_beam    = 2'(slot_beam[slot]);
    in_re      = input_re[slot_first[slot] + point];
    in_im      = input_im[slot_first[slot] + point];
  endtask

  // Compare the outputs of one cycle
  task automatic check(input int cycle);
    int entry;
    int slot;

    if (!expect_at.exists(cycle)) begin
      if (out_valid !== 1'b0)
        fail($sformatf("cycle %0d: out_valid = %b where no output is due", cycle, out_valid));
      return;
    end

    entry = expect_at[cycle];
    slot  = expect_slot[entry];
    checked++;
    if (out_valid !== 1'b1) begin
      fail($sformatf("cycle %0d: slot %0d output %0d missing (out_valid = %b)", cycle, slot,
                     entry, out_valid));
      return;
    end
    if (out_index !== expect_index[entry] || out_beam !== 2'(slot_beam[slot]) ||
        out_inverse !== (slot_inverse[slot] != 0))
      fail($sformatf("cycle %0d: slot %0d index/beam/inverse %0d/%0d/%b, expected %0d/%0d/%0d",
                     cycle, slot, out_index, out_beam, out_inverse, expect_index[entry],
                     slot_beam[slot], slot_inverse[slot]));
    if (out_even_re !== expect_even_re[entry] || out_even_im !== expect_even_im[entry] ||
        out_odd_re !== expect_odd_re[entry] || out_odd_im !== expect_odd_im[entry])
      fail($sformatf("cycle %0d: slot %0d m %0d got %05x %05x %05x %05x, expected %05x %05x %05x %05x",
                     cycle, slot, expect_index[entry], out_even_re, out_even_im, out_odd_re,
                     out_odd_im, expect_even_re[entry], expect_even_im[entry],
                     expect_odd_re[entry], expect_odd_im[entry]));
  endtask

  initial begin
    string folder;

    if (!$value$plusargs("vectors=%s", folder))
      folder = "vectors";
    load_vectors(folder);

    // Release the reset before cycle 2
    repeat (2) @(posedge clk);
    rst_n = 1'b1;

    // Drive and check in the middle of every cycle
    for (int cycle = 2; cycle < last_cycle; cycle++) begin
      @(negedge clk);
      check(cycle);
      drive(cycle);
      if (cycle >= START && (cycle - START) % (9 * POINTS) == 0)
        $display("engine_tb: cycle %0d, %0d outputs checked, %0d errors", cycle, checked, errors);
    end

    // Expect the engine clock to be stopped once idle
    @(negedge clk);
    if (dut.engine_busy !== 1'b0)
      fail("engine clock gate still enabled after the engine has emptied");

    if (checked != expect_at.num())
      fail($sformatf("%0d of %0d expected outputs checked", checked, expect_at.num()));

    if (errors == 0)
      $display("PASS engine_tb: N = %0d, %0d outputs and every idle cycle matched", POINTS, checked);
    else
      $display("FAIL engine_tb: N = %0d, %0d errors", POINTS, errors);
    $finish;
  end

endmodule
