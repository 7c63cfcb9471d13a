// Unit testbench of the memory wrappers, a gated and an ungated copy of each on the same random traffic.

module memory_tb;

  localparam int CYCLES = 20000;
  localparam int TIMEOUT_NS = 40000;

  // CLOCK
  logic clk = 1'b0;

  always #0.5 clk = !clk;

  // STIMULUS
  logic        test_enable = 1'b0;
  logic        sp_enable = 1'b0;
  logic        sp_write = 1'b0;
  logic [7:0]  sp_address = '0;
  logic [63:0] sp_write_data = '0;
  logic        rf_read_enable = 1'b0;
  logic [6:0]  rf_read_address = '0;
  logic        rf_write_enable = 1'b0;
  logic [6:0]  rf_write_address = '0;
  logic [63:0] rf_write_data = '0;
  logic [63:0] rf_write_mask = '0;

  logic [63:0] sp_gated_data;
  logic [63:0] sp_free_data;
  logic [63:0] rf_gated_data;
  logic [63:0] rf_free_data;

  // WRAPPERS
  sram_sp_256x64 #(.GATED(1'b1)) u_sp_gated (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (sp_enable),
    .write       (sp_write),
    .address     (sp_address),
    .write_data  (sp_write_data),
    .read_data   (sp_gated_data)
  );

  sram_sp_256x64 #(.GATED(1'b0)) u_sp_free (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (sp_enable),
    .write       (sp_write),
    .address     (sp_address),
    .write_data  (sp_write_data),
    .read_data   (sp_free_data)
  );

  sram_rf_128x64 #(.GATED(1'b1)) u_rf_gated (
    .clk           (clk),
    .test_enable   (test_enable),
    .read_enable   (rf_read_enable),
    .read_address  (rf_read_address),
    .read_data     (rf_gated_data),
    .write_enable  (rf_write_enable),
    .write_address (rf_write_address),
    .write_data    (rf_write_data),
    .write_mask    (rf_write_mask)
  );

  sram_rf_128x64 #(.GATED(1'b0)) u_rf_free (
    .clk           (clk),
    .test_enable   (test_enable),
    .read_enable   (rf_read_enable),
    .read_address  (rf_read_address),
    .read_data     (rf_free_data),
    .write_enable  (rf_write_enable),
    .write_address (rf_write_address),
    .write_data    (rf_write_data),
    .write_mask    (rf_write_mask)
  );

  // ERRORS
  int errors = 0;

  function automatic void report(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0t: %s", $time, text);
  endfunction

  // RANDOM NUMBERS
  // Repeatable across simulators, unlike $urandom
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned below(input int unsigned limit);
    return random32() % limit;
  endfunction

  function automatic logic [63:0] random64();
    return {random32(), random32()};
  endfunction

  // Half of the addresses fall on a few hot words, so that reads often meet recent writes
  function automatic logic [7:0] pick_address(input int unsigned words);
    return 8'(below(2) == 0 ? below(8) * 5 : below(words));
  endfunction

  function automatic logic [63:0] pick_mask();
    case (below(6))
      0: return '1;
      1: return '0;
      2: return 64'hff << (8 * below(8));
      3: return 64'h00ff_00ff_00ff_00ff << (8 * below(2));
      default: return random64();
    endcase
  endfunction

  // MODELS
  // Expected read words move one stage a cycle and are due three cycles after the request
  logic [63:0] sp_model [256];
  logic [63:0] rf_model [128];
  logic        sp_due [3] = '{default: 1'b0};
  logic [63:0] sp_expected [3];
  logic        rf_due [3] = '{default: 1'b0};
  logic [63:0] rf_expected [3];

  function automatic void sp_request(input logic write, input logic [7:0] address, input logic [63:0] data);
    sp_enable = 1'b1;
    sp_write = write;
    sp_address = address;
    sp_write_data = data;
    sp_due[0] = !write;
    sp_expected[0] = sp_model[address];
    if (write)
      sp_model[address] = data;
  endfunction

  // A read in the same cycle as a write to its word returns the old word, so reads are issued first
  function automatic void rf_read(input logic [6:0] address);
    rf_read_enable = 1'b1;
    rf_read_address = address;
    rf_due[0] = 1'b1;
    rf_expected[0] = rf_model[address];
  endfunction

  function automatic void rf_write(input logic [6:0] address, input logic [63:0] data, input logic [63:0] mask);
    rf_write_enable = 1'b1;
    rf_write_address = address;
    rf_write_data = data;
    rf_write_mask = mask;
    rf_model[address] = (data & mask) | (rf_model[address] & ~mask);
  endfunction

  // CHECKS
  // From the first read's word on, the gated copy must show the ungated copy's read_data in every cycle
  logic sp_comparing = 1'b0;
  logic rf_comparing = 1'b0;
  int   sp_reads = 0;
  int   rf_reads = 0;
  int   sp_cycles = 0;
  int   rf_cycles = 0;

  function automatic void check();
    if (sp_due[2]) begin
      sp_comparing = 1'b1;
      sp_reads++;
      if (sp_free_data !== sp_expected[2])
        report($sformatf("ungated single-port word %016h, expected %016h", sp_free_data, sp_expected[2]));
    end
    if (sp_comparing) begin
      sp_cycles++;
      if (sp_gated_data !== sp_free_data || $isunknown(sp_gated_data))
        report($sformatf("single-port read_data gated %016h, ungated %016h", sp_gated_data, sp_free_data));
    end

    if (rf_due[2]) begin
      rf_comparing = 1'b1;
      rf_reads++;
      if (rf_free_data !== rf_expected[2])
        report($sformatf("ungated register file word %016h, expected %016h", rf_free_data, rf_expected[2]));
    end
    if (rf_comparing) begin
      rf_cycles++;
      if (rf_gated_data !== rf_free_data || $isunknown(rf_gated_data))
        report($sformatf("register file read_data gated %016h, ungated %016h", rf_gated_data, rf_free_data));
    end

    for (int stage = 2; stage > 0; stage--) begin
      sp_due[stage] = sp_due[stage-1];
      sp_expected[stage] = sp_expected[stage-1];
      rf_due[stage] = rf_due[stage-1];
      rf_expected[stage] = rf_expected[stage-1];
    end
    sp_due[0] = 1'b0;
    rf_due[0] = 1'b0;
  endfunction

  // Inputs change on the falling edge, and the requests they replace are kept for the clock checks. An idle port is
  // given random address and data.
  logic armed = 1'b0;
  logic sp_requested = 1'b0;
  logic rf_read_requested = 1'b0;
  logic rf_write_requested = 1'b0;

  task automatic next_cycle();
    @(negedge clk);
    check();
    sp_requested = sp_enable;
    rf_read_requested = rf_read_enable;
    rf_write_requested = rf_write_enable;
    sp_enable = 1'b0;
    sp_write = 1'(below(2));
    sp_address = 8'(random32());
    sp_write_data = random64();
    rf_read_enable = 1'b0;
    rf_read_address = 7'(random32());
    rf_write_enable = 1'b0;
    rf_write_address = 7'(random32());
    rf_write_data = random64();
    rf_write_mask = random64();
  endtask

  // MACRO CLOCKS
  // Outside test mode each gated macro clock may rise only in the cycle after a request. The first cycles are left
  // out, while the gates still hold their power-up state.
  int sp_edges = 0;
  int rf_read_edges = 0;
  int rf_write_edges = 0;

  always @(posedge u_sp_gated.macro_clk) begin
    sp_edges++;
    if (armed && !sp_requested && !test_enable)
      report("single-port macro clocked without a request");
  end

  always @(posedge u_rf_gated.read_clk) begin
    rf_read_edges++;
    if (armed && !rf_read_requested && !test_enable)
      report("register file read clock without a request");
  end

  always @(posedge u_rf_gated.write_clk) begin
    rf_write_edges++;
    if (armed && !rf_write_requested && !test_enable)
      report("register file write clock without a request");
  end

  // TRAFFIC
  initial begin
    int unsigned seed;
    int          sp_idle;
    int          rf_read_idle;
    int          rf_write_idle;
    int          test_cycles;
    logic        sp_reread;
    logic        rf_reread;
    logic [7:0]  sp_last;
    logic [6:0]  rf_last;
    int          sp_before;
    int          rf_before;
    sp_idle = 0;
    rf_read_idle = 0;
    rf_write_idle = 0;
    test_cycles = 0;
    sp_reread = 1'b0;
    rf_reread = 1'b0;
    sp_last = '0;
    rf_last = '0;

    if ($value$plusargs("seed=%d", seed))
      random_state ^= seed * 32'h9e37_79b9;
    repeat (4) next_cycle();
    armed = 1'b1;

    // Every word written once, so that both copies of a wrapper hold the same contents
    for (int address = 0; address < 256; address++) begin
      next_cycle();
      sp_request(1'b1, 8'(address), random64());
      if (address < 128)
        rf_write(7'(address), random64(), '1);
    end

    // Idle stretches, bursts, writes and reads of the same word in the next cycle, and short test mode stretches
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      next_cycle();
      if (test_cycles == 0 && below(500) == 0)
        test_cycles = 1 + int'(below(8));
      test_enable = test_cycles != 0;
      if (test_cycles != 0)
        test_cycles--;

      if (sp_reread) begin
        sp_request(1'b0, sp_last, random64());
        sp_reread = 1'b0;
      end else if (sp_idle != 0) begin
        sp_idle--;
      end else begin
        case (below(10))
          0: sp_idle = int'(below(24));
          1, 2, 3, 4: begin
            sp_last = pick_address(256);
            sp_request(1'b1, sp_last, random64());
            sp_reread = below(3) == 0;
          end
          5, 6, 7, 8: sp_request(1'b0, pick_address(256), random64());
          default: ;
        endcase
      end

      if (rf_reread) begin
        rf_read(rf_last);
        rf_reread = 1'b0;
      end else if (rf_read_idle != 0) begin
        rf_read_idle--;
      end else begin
        case (below(10))
          0: rf_read_idle = int'(below(24));
          1, 2, 3, 4, 5, 6: rf_read(7'(pick_address(128)));
          default: ;
        endcase
      end

      if (rf_write_idle != 0) begin
        rf_write_idle--;
      end else begin
        case (below(10))
          0: rf_write_idle = int'(below(24));
          1, 2, 3, 4, 5: begin
            rf_last = 7'(pick_address(128));
            // Now and then the read port takes the same word in the same cycle
            if (!rf_read_enable && below(4) == 0)
              rf_read(rf_last);
            rf_write(rf_last, random64(), pick_mask());
            rf_reread = below(3) == 0;
          end
          default: ;
        endcase
      end
    end

    // READ-OUT
    // Every word of both wrappers, back to back
    next_cycle();
    test_enable = 1'b0;
    repeat (8) next_cycle();
    sp_before = sp_reads;
    rf_before = rf_reads;
    for (int address = 0; address < 256; address++) begin
      next_cycle();
      sp_request(1'b0, 8'(address), random64());
      if (address < 128)
        rf_read(7'(address));
    end
    repeat (8) next_cycle();

    // VERDICT
    // Every word of the read-out must have been checked, and each gated macro clock must have run
    if (sp_reads != sp_before + 256 || rf_reads != rf_before + 128)
      report($sformatf("read-out checked %0d single-port and %0d register file words", sp_reads - sp_before,
                       rf_reads - rf_before));
    if (sp_edges == 0 || rf_read_edges == 0 || rf_write_edges == 0)
      report("a gated macro clock never ran");
    $display("single-port: %0d reads, %0d cycles compared, %0d macro edges", sp_reads, sp_cycles, sp_edges);
    $display("register file: %0d reads, %0d cycles compared, %0d read and %0d write edges", rf_reads, rf_cycles,
             rf_read_edges, rf_write_edges);
    if (errors == 0) begin
      $display("MEMORY PASS");
      $finish;
    end else begin
      $display("MEMORY FAIL (%0d errors)", errors);
      $fatal(1, "%0d errors", errors);
    end
  end

  initial begin
    #(TIMEOUT_NS * 1ns);
    $display("MEMORY FAIL (no end within %0d ns)", TIMEOUT_NS);
    $fatal(1, "watchdog");
  end

endmodule
