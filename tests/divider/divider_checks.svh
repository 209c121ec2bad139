  int failures = 0;

  always #(PERIOD / 2) clk_core = ~clk_core;

  task automatic fail(input string text);
    failures++;
    $display("%0t: DIVIDER FAIL: %s", $realtime, text);
  endtask

  // load and align edges, taken from the top's divider
  realtime load_edge = -1.0;
  realtime align_edge = -1.0;
  realtime released = -1.0;
  logic measure = 1'b0;
  logic load_mid;
  logic align_mid;
  logic sample_mid;
  logic div4_mid;
  logic rst_mid;

  always @(negedge clk_core) begin
    load_mid = divider_load;
    align_mid = divider_align;
    sample_mid = sample_phase;
    div4_mid = top_div4;
    rst_mid = top_rst;
  end

  always @(posedge clk_core) begin
    if (load_mid === 1'b1) begin
      load_edge = $realtime;
      if (rst_core_n === 1'b1 && released < 0.0) begin
        released = $realtime;
      end
    end
    if (align_mid === 1'b1 || load_mid === 1'b1) begin
      align_edge = $realtime;
      measure = align_mid === 1'b1;
    end
  end

  // tallies for each divider, the top's first
  int apart [5];
  int miscounted [5];
  int runts [5];
  int rises [5];

  // all five in phase and known from the first release load on
  always @(negedge clk_core) begin
    if (released >= 0.0) begin
      if ((^{div2, div4}) === 1'bx) begin
        fail($sformatf("unknown divided clock, div2 %b div4 %b", div2, div4));
      end else if (div2 != {5{div2[0]}} || div4 != {5{div4[0]}}) begin
        fail($sformatf("dividers out of phase, div2 %b div4 %b", div2, div4));
        for (int d = 1; d < 5; d++) begin
          if (div2[d] != div2[0] || div4[d] != div4[0]) begin
            apart[d]++;
          end
        end
      end
    end
  end

  // each level's datapath count against its own divided clocks
  logic [1:0] phase [5];

  assign phase[0] = top_phase;
  for (genvar b = 0; b < 4; b++) begin : count
    assign phase[b + 1] = branch_phase[b];
  end

  always @(negedge clk_core) begin
    if (released >= 0.0) begin
      for (int d = 0; d < 5; d++) begin
        if (phase[d] !== ~{div4[d], div2[d]}) begin
          fail($sformatf("phase count %b of level %0d against div4 %b div2 %b", phase[d], d, div4[d], div2[d]));
          miscounted[d]++;
        end
      end
    end
  end

  // high and low phases, at least one core period for div2 and two for div4
  realtime div2_changed [5];
  realtime div4_changed [5];

  for (genvar d = 0; d < 5; d++) begin : width
    initial begin
      div2_changed[d] = -1.0;
      div4_changed[d] = -1.0;
    end

    always @(div2[d]) begin
      check_width("div2", d, div2_changed[d], 1);
      div2_changed[d] = $isunknown(div2[d]) ? -1.0 : $realtime;
    end

    always @(div4[d]) begin
      check_width("div4", d, div4_changed[d], 2);
      if (released >= 0.0 && $realtime > released && div4[d] === 1'b1) begin
        rises[d]++;
      end
      div4_changed[d] = $isunknown(div4[d]) ? -1.0 : $realtime;
    end
  end

  // A phase may end early only at a load edge, which lies inside the reset.
  // Widths count from the first load, because a two-state run starts the
  // dividers from random states.
  task automatic check_width(input string name, input int d, input realtime since, input int periods);
    realtime length;
    length = $realtime - since;
    if (since >= 0.0 && load_edge >= 0.0 && $realtime != load_edge && length < periods * PERIOD - 1.0) begin
      fail($sformatf("runt on %s of divider %0d, %.1f ps", name, d, length));
      runts[d]++;
    end
  endtask

  // period grid after each align, and sample_phase ahead of each div4 rise
  realtime last_rise = -1.0;
  int stretch = -1;

  always @(posedge clk_core) begin
    #1;
    if (released >= 0.0 && rst_mid === 1'b0 && load_mid !== 1'b1) begin
      if (top_div4 === 1'b1 && div4_mid === 1'b0) begin
        if (sample_mid !== 1'b1) begin
          fail("clk_div4 rose without sample_phase");
        end
        if (align_edge >= 0.0) begin
          if (($realtime - align_edge) / PERIOD - 4.0 * $floor(($realtime - align_edge) / PERIOD / 4.0 + 0.01) > 0.01) begin
            fail($sformatf("clk_div4 rose off the aligned grid, %.1f ps after the align edge", $realtime - align_edge));
          end
          if (measure) begin
            stretch = $rtoi(($realtime - last_rise) / PERIOD + 0.01) - 4;
            measure = 1'b0;
          end
        end
        last_rise = $realtime;
      end else if (sample_mid === 1'b1) begin
        fail("sample_phase high with no clk_div4 rise");
      end
    end
  end

  // Hold sync high from the cycle whose phase is offset + 1, so that the
  // align pulse reaches every divider in a cycle of phase offset.
  task automatic resync(input int offset);
    int earlier;
    do begin
      @(posedge clk_core);
      #1;
    end while (int'(top_phase) != (offset + 1) % 4 || top_step !== 1'b1);
    sync = 1'b1;
    stretch = -1;
    earlier = failures;
    repeat (3) @(posedge clk_core);
    #1;
    sync = 1'b0;
    repeat (24) @(posedge clk_core);
    if (stretch != (offset + 1) % 4) begin
      fail($sformatf("align in phase %0d stretched the period by %0d cycles", offset, stretch));
    end
    $display("sync with align in phase %0d: period stretched by %0d core cycles, %s", offset, stretch,
      failures == earlier ? "in phase, no runt" : "FAILED");
  endtask

  task automatic wait_release(input string what);
    int cycles;
    cycles = 0;
    while (top_rst !== 1'b0 || branch_rst !== 4'b0000) begin
      @(posedge clk_core);
      cycles++;
      if (cycles > 40) begin
        fail($sformatf("logic reset still asserted 40 cycles after %s", what));
        return;
      end
    end
    $display("%s: logic reset released in every level after %0d core cycles", what, cycles);
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);

    // power-up with the reset asserted
    repeat (6) @(posedge clk_core);
    #300;
    rst_core_n = 1'b1;
    wait_release("power-up reset");
    repeat (16) @(posedge clk_core);

    // resync at each offset, then twice in a row
    for (int offset = 0; offset < 4; offset++) begin
      resync(offset);
    end
    @(posedge clk_core);
    #1;
    sync = 1'b1;
    @(posedge clk_core);
    #1;
    sync = 1'b0;
    @(posedge clk_core);
    #1;
    sync = 1'b1;
    @(posedge clk_core);
    #1;
    sync = 1'b0;
    repeat (24) @(posedge clk_core);
    $display("two sync pulses two cycles apart: %s", failures == 0 ? "in phase, no runt" : "FAILED");

    // a reset of the minimum length in mid-run, off the clock edge
    #123;
    rst_core_n = 1'b0;
    #(2 * PERIOD);
    rst_core_n = 1'b1;
    wait (top_rst === 1'b1 && branch_rst === 4'b1111);
    wait_release("reset in mid-run");
    resync(1);
    repeat (16) @(posedge clk_core);

    if (released < 0.0) begin
      fail("no release load seen");
    end
    if (failures == 0) begin
      $display("DIVIDER PASS");
    end else begin
      $display("DIVIDER FAIL: %0d errors", failures);
    end
    $finish;
  end

  initial begin
    #1us;
    $display("DIVIDER FAIL: time-out");
    $finish;
  end
