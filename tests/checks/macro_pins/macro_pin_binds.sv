`timescale 1ns / 1ps

module macro_pin_binds;

  // SINGLE-PORT MACROS
  bind sram_sp_256x32 macro_pin_monitor #(.WIDTH(75)) u_pin_monitor (
    .clk  (clk),
    .pins ({men, wen, ren, addr, din, bm})
  );

  bind sram_sp_512x32 macro_pin_monitor #(.WIDTH(76)) u_pin_monitor (
    .clk  (clk),
    .pins ({men, wen, ren, addr, din, bm})
  );

  bind sram_sp_512x64 macro_pin_monitor #(.WIDTH(140)) u_pin_monitor (
    .clk  (clk),
    .pins ({men, wen, ren, addr, din, bm})
  );

  // TWO-PORT FIFO, ONE MONITOR A PORT
  bind sram_tp_256x32 macro_pin_monitor #(.WIDTH(41), .PORT(" write port")) u_write_monitor (
    .clk  (write_clk),
    .pins ({write_enable, write_addr, write_data})
  );

  bind sram_tp_256x32 macro_pin_monitor #(.WIDTH(9), .PORT(" read port")) u_read_monitor (
    .clk  (read_clk),
    .pins ({read_enable, read_addr})
  );

endmodule
