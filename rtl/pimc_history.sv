module pimc_history (
  input  logic        clk_div2,
  input  logic        clk_div4,
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic [1:0]  phase,
  input  logic        step,
  input  logic [31:0] tx_iq,
  input  logic        tx_valid,
  input  logic [11:0] env,
  input  logic        env_valid,
  input  logic [8:0]  delay_iq,
  input  logic [16:0] delay_env,
  input  logic        delay_load,
  output logic [31:0] hist_x,
  output logic [11:0] hist_e,
  output logic        hist_valid
);

  // slot of the clk_div2 edge
  // A toggle on clk_div4 tells the two halves of a period apart without a
  // clk_core signal, which would race the divided clocks in simulation.
  logic period_toggle;
  logic toggle_seen;
  logic second_half;
  logic write_edge;
  logic read_edge;

  always_ff @(posedge clk_div4) begin
    if (rst) begin
      period_toggle <= 1'b0;
    end else begin
      period_toggle <= ~period_toggle;
    end
  end

  // During reset every edge counts as a write edge, so the first edge after
  // the release is one.
  always_ff @(posedge clk_div2) begin
    if (rst) begin
      toggle_seen <= ~period_toggle;
    end else begin
      toggle_seen <= period_toggle;
    end
  end

  assign second_half = toggle_seen == period_toggle;
  assign write_edge = ~second_half;
  assign read_edge = second_half;

  // period state, advanced on the write edge
  logic [8:0]  write_index;
  logic [8:0]  next_index;
  logic [9:0]  fill;
  logic [9:0]  clean;
  logic [2:0]  blank;
  logic [11:0] env_hold;
  logic [31:0] tx_sample;
  logic [11:0] env_sample;

  assign next_index = write_index + 9'd1;
  assign tx_sample = tx_valid ? tx_iq : 32'd0;
  assign env_sample = env_valid ? env : 12'd0;

  always_ff @(posedge clk_div2) begin
    if (rst) begin
      write_index <= '1;
      fill <= '0;
      clean <= '0;
      blank <= '0;
    end else if (write_edge) begin
      write_index <= next_index;
      if (fill != 10'd512) begin
        fill <= fill + 10'd1;
      end
      if (!(tx_valid && env_valid)) begin
        clean <= '0;
      end else if (clean != 10'd1023) begin
        clean <= clean + 10'd1;
      end
      if (delay_load) begin
        blank <= 3'd4;
      end else if (blank != 3'd0) begin
        blank <= blank - 3'd1;
      end
    end
  end

  // even supply sample waits here for its odd partner
  always_ff @(posedge clk_div2) begin
    if (write_edge && !next_index[0]) begin
      env_hold <= env_sample;
    end
  end

  // read addresses and window control
  logic [8:0] iq_index;
  logic [8:0] env_index;
  logic [8:0] env_delay;
  logic [9:0] env_reach;
  logic [9:0] reach;
  logic       env_zero;
  logic       env_even;
  logic       env_fetch;
  logic       hidden;

  assign env_delay = delay_env[16:8];
  assign iq_index = write_index - delay_iq;
  assign env_index = write_index - env_delay;
  assign env_reach = {1'b0, env_delay} + 10'd1;
  assign env_zero = env_delay == 9'd0;

  // the farthest sample that hist_valid covers, taken early for timing
  always_ff @(posedge clk_div2) begin
    if (write_edge) begin
      reach <= (env_reach > {1'b0, delay_iq}) ? env_reach : {1'b0, delay_iq};
    end
  end

  assign env_even = ~env_index[0];
  assign hidden = blank != 3'd0;

  // A new word is read when the newest sample needed is even. At delay 0 that
  // word is still unwritten, so the odd-index read takes its place and the even
  // sample comes from env_hold.
  assign env_fetch = env_even ^ env_zero;

  // sram commands, write slot then read slot
  logic        iq_ce0;
  logic        iq_ce1;
  logic        env_ce;
  logic        sram_we;
  logic [7:0]  iq_addr;
  logic [7:0]  env_addr;
  logic [31:0] iq_wdata;
  logic [23:0] env_wdata;

  always_ff @(posedge clk_div2) begin
    if (rst) begin
      iq_ce0 <= 1'b0;
      iq_ce1 <= 1'b0;
      env_ce <= 1'b0;
      sram_we <= 1'b0;
    end else if (write_edge) begin
      iq_ce0 <= ~next_index[0];
      iq_ce1 <= next_index[0];
      env_ce <= next_index[0];
      sram_we <= 1'b1;
    end else begin
      iq_ce0 <= ~iq_index[0];
      iq_ce1 <= iq_index[0];
      env_ce <= env_fetch;
      sram_we <= 1'b0;
    end
  end

  always_ff @(posedge clk_div2) begin
    if (write_edge) begin
      iq_addr <= next_index[8:1];
      env_addr <= next_index[8:1];
      iq_wdata <= tx_sample;
      env_wdata <= {env_sample, env_hold};
    end else begin
      iq_addr <= iq_index[8:1];
      env_addr <= env_index[8:1];
    end
  end

  // macros
  logic [31:0] iq0_rdata;
  logic [31:0] iq1_rdata;
  logic [31:0] env_rdata;

  pimc_sram u_sram_iq0 (
    .clk   (clk_div2),
    .ce    (iq_ce0 & ~test_mode),
    .we    (sram_we),
    .addr  (iq_addr),
    .wdata (iq_wdata),
    .rdata (iq0_rdata)
  );

  pimc_sram u_sram_iq1 (
    .clk   (clk_div2),
    .ce    (iq_ce1 & ~test_mode),
    .we    (sram_we),
    .addr  (iq_addr),
    .wdata (iq_wdata),
    .rdata (iq1_rdata)
  );

  pimc_sram u_sram_env (
    .clk   (clk_div2),
    .ce    (env_ce & ~test_mode),
    .we    (sram_we),
    .addr  (env_addr),
    .wdata ({8'd0, env_wdata}),
    .rdata (env_rdata)
  );

  // read stage, held over the read
  logic       x_zero_read;
  logic       x_bank_read;
  logic       env_fetch_read;
  logic       env_even_read;
  logic       env_bypass_read;
  logic       e0_zero_read;
  logic       e1_zero_read;
  logic [7:0] fraction_read;
  logic       valid_read;

  always_ff @(posedge clk_div2) begin
    if (rst) begin
      x_zero_read <= 1'b1;
      env_fetch_read <= 1'b0;
      env_even_read <= 1'b0;
      env_bypass_read <= 1'b0;
      e0_zero_read <= 1'b1;
      e1_zero_read <= 1'b1;
      valid_read <= 1'b0;
    end else if (read_edge) begin
      x_zero_read <= hidden | ({1'b0, delay_iq} >= fill);
      env_fetch_read <= env_fetch;
      env_even_read <= env_even;
      env_bypass_read <= env_even & env_zero;
      e0_zero_read <= hidden | ({1'b0, env_delay} >= fill);
      e1_zero_read <= hidden | (env_reach >= fill);
      valid_read <= ~hidden & (clean > reach);
    end
  end

  always_ff @(posedge clk_div2) begin
    if (read_edge) begin
      x_bank_read <= iq_index[0];
      fraction_read <= delay_env[7:0];
    end
  end

  // read registers, loaded only in the cycle after a read
  logic [31:0] x_data;
  logic [11:0] env_older;
  logic [11:0] env_low;
  logic [11:0] env_high;

  always_ff @(posedge clk_div2) begin
    if (read_edge) begin
      if (x_zero_read) begin
        x_data <= '0;
      end else if (x_bank_read) begin
        x_data <= iq1_rdata;
      end else begin
        x_data <= iq0_rdata;
      end
    end
  end

  always_ff @(posedge clk_div2) begin
    if (read_edge) begin
      if (env_even_read) begin
        env_older <= env_high;
        if (env_bypass_read) begin
          env_low <= env_hold;
        end else begin
          env_low <= env_rdata[11:0];
          env_high <= env_rdata[23:12];
        end
      end else if (env_fetch_read) begin
        env_low <= env_rdata[11:0];
        env_high <= env_rdata[23:12];
      end
    end
  end

  // window stage
  logic       env_even_window;
  logic       e0_zero_window;
  logic       e1_zero_window;
  logic [7:0] fraction_window;
  logic       valid_window;

  always_ff @(posedge clk_div2) begin
    if (read_edge) begin
      env_even_window <= env_even_read;
      e0_zero_window <= e0_zero_read;
      e1_zero_window <= e1_zero_read;
      fraction_window <= fraction_read;
    end
  end

  always_ff @(posedge clk_div2) begin
    if (rst) begin
      valid_window <= 1'b0;
    end else if (read_edge) begin
      valid_window <= valid_read;
    end
  end

  // supply interpolation
  logic [11:0]        e0;
  logic [11:0]        e1;
  logic signed [12:0] env_slope;
  logic signed [21:0] env_product;
  logic [11:0]        env_offset;
  logic [11:0]        env_base;
  logic [11:0]        env_step;
  logic               valid_interp;

  always_comb begin
    if (e0_zero_window) begin
      e0 = '0;
    end else if (env_even_window) begin
      e0 = env_low;
    end else begin
      e0 = env_high;
    end
    if (e1_zero_window) begin
      e1 = '0;
    end else if (env_even_window) begin
      e1 = env_older;
    end else begin
      e1 = env_low;
    end
  end

  assign env_slope = $signed({1'b0, e1}) - $signed({1'b0, e0});
  assign env_product = $signed({1'b0, fraction_window}) * env_slope;
  assign env_offset = 12'(env_product >>> 8);

  always_ff @(posedge clk_div2) begin
    if (write_edge) begin
      env_base <= e0;
      env_step <= env_offset;
    end
  end

  always_ff @(posedge clk_div2) begin
    if (rst) begin
      valid_interp <= 1'b0;
    end else if (write_edge) begin
      valid_interp <= valid_window;
    end
  end

  // output registers, which also take the final add of the interpolation
  logic [31:0] x_out;
  logic [11:0] env_out;
  logic        valid_out;

  always_ff @(posedge clk_div4) begin
    x_out <= x_data;
    env_out <= env_base + env_step;
  end

  always_ff @(posedge clk_div4) begin
    if (rst) begin
      valid_out <= 1'b0;
    end else begin
      valid_out <= valid_interp;
    end
  end

  // boundary launch towards the partition
  always_ff @(posedge clk) begin
    if (phase == 2'd0 && step) begin
      hist_x <= x_out;
      hist_e <= env_out;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hist_valid <= 1'b0;
    end else if (phase == 2'd0 && step) begin
      hist_valid <= valid_out;
    end
  end

endmodule
