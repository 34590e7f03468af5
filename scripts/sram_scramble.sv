// Fills every SRAM of the engine with random words at each fall of the bench's core reset.

// TRIGGER
// With +scramble_in_traffic the memories are filled once in traffic instead, after the 400th beat taken on
// link_tx, with no reset. The bench must then fail, which shows that it sees stale words read as valid.
module sram_scramble_trigger;

  event fill;
  int   beats;
  int   falls;

  always @(negedge upe_tb.rst_n) begin
    if (!$test$plusargs("scramble_in_traffic")) begin
      falls++;
      ->fill;
    end
  end

  final begin
    if (!$test$plusargs("scramble_in_traffic")) begin
      $display("scramble: every SRAM filled with random words at %0d falls of the core reset", falls);
    end
  end

  always @(posedge upe_tb.clk) begin
    if (upe_tb.link_tx_valid && upe_tb.link_tx_ready) begin
      beats++;
      if (beats == 400 && $test$plusargs("scramble_in_traffic")) begin
        $display("scramble: every SRAM filled with random words in traffic at %0t", $time);
        ->fill;
      end
    end
  end

endmodule

// MEMORIES
module sram_scramble_8x1024;
  always @(upe_tb.u_scramble_trigger.fill) begin
    for (int word = 0; word < 1024; word++) sky130_sram_1kbyte_1rw1r_8x1024_8.mem[word] = $urandom;
  end
endmodule

module sram_scramble_32x256;
  always @(upe_tb.u_scramble_trigger.fill) begin
    for (int word = 0; word < 256; word++) sky130_sram_1kbyte_1rw1r_32x256_8.mem[word] = $urandom;
  end
endmodule

module sram_scramble_32x512;
  always @(upe_tb.u_scramble_trigger.fill) begin
    for (int word = 0; word < 512; word++) sky130_sram_2kbyte_1rw1r_32x512_8.mem[word] = $urandom;
  end
endmodule

bind upe_tb sram_scramble_trigger u_scramble_trigger ();
bind sky130_sram_1kbyte_1rw1r_8x1024_8 sram_scramble_8x1024 u_scramble ();
bind sky130_sram_1kbyte_1rw1r_32x256_8 sram_scramble_32x256 u_scramble ();
bind sky130_sram_2kbyte_1rw1r_32x512_8 sram_scramble_32x512 u_scramble ();
