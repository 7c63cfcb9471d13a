// Unit testbench of fft512 that compares every output cycle with the model's expected file.

module fft512_tb;

  localparam int LATENCY = 273;
  localparam int MAX_CYCLES = 8192;
  localparam int MAX_REPORTS = 20;

  logic               clk = 1'b0;
  logic               rst_n;
  logic               in_frame_start;
  logic               in_frame_end;
  logic [7:0]         in_frame_info;
  logic signed [11:0] in_a0;
  logic signed [11:0] in_b0;
  logic signed [11:0] in_a1;
  logic signed [11:0] in_b1;
  logic               out_frame_start;
  logic               out_frame_end;
  logic [7:0]         out_frame_info;
  logic [7:0]         out_bin;
  logic signed [15:0] out_lo_re;
  logic signed [15:0] out_lo_im;
  logic signed [15:0] out_hi_re;
  logic signed [15:0] out_hi_im;

  logic [63:0] stimulus [MAX_CYCLES];
  logic [95:0] expected [MAX_CYCLES];

  int cycles;
  int errors;
  int compared;
  int frames;
  int first_in_start;
  int first_out_start;

  fft512 dut (.*);

  always #1 clk = ~clk;

  // CHECKS
  task automatic report(input int cycle, input string what);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("cycle %0d: %s", cycle, what);
  endtask

  task automatic check_outputs(input int cycle);
    logic [95:0] line;
    logic [63:0] values;

    if ($isunknown({out_frame_start, out_frame_end, out_frame_info}))
      report(cycle, "frame outputs unknown");

    if (cycle < LATENCY)
      line = '0;
    else
      line = expected[cycle - LATENCY];

    if (out_frame_start !== line[81])
      report(cycle, $sformatf("frame start %b, expected %b", out_frame_start, line[81]));
    if (out_frame_end !== line[80])
      report(cycle, $sformatf("frame end %b, expected %b", out_frame_end, line[80]));
    if (line[80] && out_frame_info !== line[79:72])
      report(cycle, $sformatf("frame info %h, expected %h", out_frame_info, line[79:72]));
    if (line[80] && out_frame_end === 1'b1)
      frames++;

    if (line[82]) begin
      values = {out_lo_re, out_lo_im, out_hi_re, out_hi_im};
      compared++;
      if (out_bin !== line[71:64])
        report(cycle, $sformatf("bin %0d, expected %0d", out_bin, line[71:64]));
      if (values !== line[63:0])
        report(cycle, $sformatf("bin %0d: %h, expected %h", line[71:64], values, line[63:0]));
    end

    if (out_frame_start === 1'b1 && first_out_start < 0)
      first_out_start = cycle;
  endtask

  // STIMULUS
  initial begin
    $readmemh("tests/cases/fft/input.hex", stimulus);
    $readmemh("tests/cases/fft/expected.hex", expected);
    cycles = 0;
    while (cycles < MAX_CYCLES && stimulus[cycles][63] !== 1'b1)
      cycles++;
    if (cycles == 0 || cycles == MAX_CYCLES)
      $fatal(1, "stimulus file missing or unterminated");

    errors = 0;
    compared = 0;
    frames = 0;
    first_in_start = -1;
    first_out_start = -1;

    for (int cycle = 0; cycle < cycles + LATENCY; cycle++) begin
      @(negedge clk);
      if (cycle > 0)
        check_outputs(cycle);
      if (cycle < cycles) begin
        {rst_n, in_frame_start, in_frame_end, in_frame_info} = stimulus[cycle][58:48];
        {in_a0, in_b0, in_a1, in_b1} = stimulus[cycle][47:0];
      end else begin
        {rst_n, in_frame_start, in_frame_end, in_frame_info} = {1'b1, 10'd0};
      end
      if (rst_n === 1'b1 && in_frame_start === 1'b1 && first_in_start < 0)
        first_in_start = cycle;
    end

    $display("fft512_tb: %0d cycles, %0d pairs compared, %0d complete frames, latency %0d cycles",
             cycles, compared, frames, first_out_start - first_in_start);
    if (errors > 0 || compared == 0)
      $fatal(1, "fft512_tb: FAIL with %0d errors", errors);
    $display("fft512_tb: PASS");
    $finish;
  end

endmodule
