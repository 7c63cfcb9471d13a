// Unit testbench of tiadc_correct with its two estimators in the loop, checked cycle by cycle against the model.

module correction_tb;

  parameter int TAPS = 11;

  localparam int MAX_CYCLES = 16384;
  localparam int MAX_REPORTS = 20;
  localparam int MIN_Y1_CHECKS = 1000;

  logic               clk = 1'b0;
  logic               rst_n;
  logic [15:0]        gain0;
  logic [15:0]        gain1;
  logic signed [11:0] offset0;
  logic signed [11:0] offset1;
  logic [31:0]        threshold;
  logic [15:0]        step;
  logic               enable_bw;
  logic               enable_skew;
  logic               write_bw;
  logic               write_skew;
  logic signed [15:0] write_value_bw;
  logic signed [15:0] write_value_skew;
  logic               in_real;
  logic               in_frame_start;
  logic               in_frame_end;
  logic [7:0]         in_frame_info;
  logic signed [7:0]  in_x0;
  logic signed [7:0]  in_x1;
  logic               out_real;
  logic               out_frame_start;
  logic               out_frame_end;
  logic [7:0]         out_frame_info;
  logic signed [11:0] out_y0;
  logic signed [11:0] out_y1;
  logic signed [15:0] coef_bw;
  logic signed [15:0] coef_skew;

  // Stimulus, from the top bit down: present, rst_n, real, frame start, frame end, frame info, x0, x1, gain0,
  // gain1, offset0, offset1, threshold, step, enables, writes, write values
  logic [168:0] stimulus [MAX_CYCLES];

  // Expected, from the top bit down: check flags, info, y0, y1 and coefficients, then real, frame start,
  // frame end, frame info, y0, y1, coef_bw, coef_skew
  logic [71:0] expected [MAX_CYCLES];

  int cycles;
  int errors;
  int y1_checks;

  // DEVICES
  tiadc_correct #(
    .TAPS (TAPS)
  ) u_correct (
    .clk             (clk),
    .rst_n           (rst_n),
    .gain0           (gain0),
    .gain1           (gain1),
    .offset0         (offset0),
    .offset1         (offset1),
    .coef_bw         (coef_bw),
    .coef_skew       (coef_skew),
    .in_real         (in_real),
    .in_frame_start  (in_frame_start),
    .in_frame_end    (in_frame_end),
    .in_frame_info   (in_frame_info),
    .in_x0           (in_x0),
    .in_x1           (in_x1),
    .out_real        (out_real),
    .out_frame_start (out_frame_start),
    .out_frame_end   (out_frame_end),
    .out_frame_info  (out_frame_info),
    .out_y0          (out_y0),
    .out_y1          (out_y1)
  );

  mismatch_est #(
    .SKEW (1'b0)
  ) u_bandwidth (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (1'b0),
    .enable           (enable_bw),
    .threshold        (threshold),
    .step             (step),
    .coef_write       (write_bw),
    .coef_write_value (write_value_bw),
    .in_real          (out_real),
    .in_y0            (out_y0),
    .in_y1            (out_y1),
    .coef             (coef_bw)
  );

  mismatch_est #(
    .SKEW (1'b1)
  ) u_skew (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (1'b0),
    .enable           (enable_skew),
    .threshold        (threshold),
    .step             (step),
    .coef_write       (write_skew),
    .coef_write_value (write_value_skew),
    .in_real          (out_real),
    .in_y0            (out_y0),
    .in_y1            (out_y1),
    .coef             (coef_skew)
  );

  always #500 clk = ~clk;

  // CHECKS
  task automatic report(input int cycle, input string what);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $display("cycle %0d: %s", cycle, what);
    end
  endtask

  task automatic check_outputs(input int cycle);
    logic [71:0] line;
    line = expected[cycle];

    if (line[71] && {out_real, out_frame_start, out_frame_end} !== line[66:64]) begin
      report(cycle, $sformatf("flags %b, expected %b", {out_real, out_frame_start, out_frame_end}, line[66:64]));
    end
    if (line[70] && out_frame_info !== line[63:56]) begin
      report(cycle, $sformatf("frame info %h, expected %h", out_frame_info, line[63:56]));
    end
    if (line[69] && out_y0 !== line[55:44]) begin
      report(cycle, $sformatf("y0 %0d, expected %0d", out_y0, signed'(line[55:44])));
    end
    if (line[68]) begin
      y1_checks++;
      if (out_y1 !== line[43:32]) begin
        report(cycle, $sformatf("y1 %0d, expected %0d", out_y1, signed'(line[43:32])));
      end
    end
    if (line[67] && {coef_bw, coef_skew} !== line[31:0]) begin
      report(cycle, $sformatf("coefficients %0d %0d, expected %0d %0d", coef_bw, coef_skew,
                              signed'(line[31:16]), signed'(line[15:0])));
    end
  endtask

  task automatic drive(input logic [168:0] line);
    {rst_n, in_real, in_frame_start, in_frame_end, in_frame_info, in_x0, in_x1} = line[167:140];
    {gain0, gain1, offset0, offset1} = line[139:84];
    {threshold, step} = line[83:36];
    {enable_bw, enable_skew, write_bw, write_skew, write_value_bw, write_value_skew} = line[35:0];
  endtask

  // RUN
  initial begin
    string folder;

    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no vector folder given (+vectors=FOLDER)");
    end
    // Rows past the end of the file must read as absent, also under a random start state
    foreach (stimulus[i]) begin
      stimulus[i] = '0;
    end
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/expected.hex"}, expected);

    drive('0);
    cycles = 0;
    while (cycles < MAX_CYCLES && stimulus[cycles][168] === 1'b1) begin
      @(negedge clk);
      check_outputs(cycles);
      drive(stimulus[cycles]);
      cycles++;
    end

    if (y1_checks < MIN_Y1_CHECKS) begin
      $fatal(1, "only %0d corrected samples compared from %s", y1_checks, folder);
    end
    if (errors != 0) begin
      $fatal(1, "%0d mismatches in %0d cycles", errors, cycles);
    end
    $display("PASS %0d cycles, %0d corrected samples compared", cycles, y1_checks);
    $finish;
  end

endmodule
