// ----------------------------------------------------------------------------
// kernel_window_probe.sv  Times of the engine's runs, beside the bench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module kernel_window_probe;

  bit started = 1'b0;

  always @(yaqui_bpe_tb.dut.u_engine.u_seq.running) begin
    if (yaqui_bpe_tb.dut.u_engine.u_seq.running === 1'b1) begin
      started = 1'b1;
      $display("KERNEL START %0.3f", $realtime);
    end
    else if (started) begin
      $display("KERNEL STOP %0.3f", $realtime);
    end
  end

endmodule
