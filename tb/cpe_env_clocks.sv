// cpe bench clocks and resets

`timescale 1ns / 1ps

module cpe_env_clocks (
  output logic clk,
  output logic hclk,
  output logic rst_n,
  output logic hresetn
);

  import cpe_env_pkg::*;

  real clk_period  = 1.0;
  real hclk_period = 2.0;
  real hclk_phase  = 0.37;
  real hclk_delay  = 0.0;

  // clk
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.0;
    if (clk_period <= 0.0) begin
      fail("the clk period must be positive");
      $finish;
    end
    #(clk_period / 2.0);
    forever begin
      clk = 1'b1;
      #(clk_period / 2.0);
      clk = 1'b0;
      #(clk_period / 2.0);
    end
  end

  // hclk, with a movable phase
  initial begin
    hclk = 1'b0;
    if (!$value$plusargs("hclk_ns=%f", hclk_period)) hclk_period = 2.0;
    if (!$value$plusargs("hclk_phase_ns=%f", hclk_phase)) hclk_phase = 0.37;
    if (hclk_period <= 0.0) begin
      fail("the hclk period must be positive");
      $finish;
    end
    #(hclk_phase);
    forever begin
      hclk = 1'b1;
      #(hclk_period / 2.0);
      hclk = 1'b0;
      #(hclk_period / 2.0 + hclk_delay);
      hclk_delay = 0.0;
    end
  end

  initial begin
    rst_n = 1'b0;
    hresetn = 1'b0;
  end

  // move hclk against clk
  task automatic shift_hclk(real delay_ns);
    hclk_delay = delay_ns;
  endtask

  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_hclk(int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  // random point inside a clk cycle
  task automatic wait_clk_fraction();
    @(posedge clk);
    #(clk_period * random_fraction(0.08, 0.92));
  endtask

  // rst_n low for whole clk periods
  task automatic core_reset(int cycles);
    wait_clk_fraction();
    rst_n = 1'b0;
    #(clk_period * cycles);
    rst_n = 1'b1;
  endtask

  // Assert hresetn anywhere, but release it just after an hclk edge as
  // the fabric's flop would, so that the next edge is the first one out
  // of reset.
  task automatic ahb_reset(int cycles);
    realtime start;
    @(posedge hclk);
    #(hclk_period * random_fraction(0.05, 0.95));
    hresetn = 1'b0;
    start = $realtime;
    do @(posedge hclk); while ($realtime - start < hclk_period * cycles);
    #(hclk_period * 0.05);
    hresetn = 1'b1;
  endtask

  // both resets, skewed
  task automatic both_resets(int core_cycles, int ahb_cycles, int skew_cycles);
    fork
      begin
        if (skew_cycles > 0) wait_clk(skew_cycles);
        core_reset(core_cycles);
      end
      begin
        if (skew_cycles < 0) wait_clk(-skew_cycles);
        ahb_reset(ahb_cycles);
      end
    join
  endtask

  // power-on
  task automatic power_on(int core_cycles, int ahb_cycles);
    rst_n = 1'b0;
    hresetn = 1'b0;
    fork
      begin
        wait_clk(core_cycles);
        #(clk_period * 0.3);
        rst_n = 1'b1;
      end
      begin
        wait_hclk(ahb_cycles);
        #(hclk_period * 0.05);
        hresetn = 1'b1;
      end
    join
  endtask

endmodule
