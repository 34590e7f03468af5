// Simulation model of the kit's dual-port SRAM macro with 1024 words of 8 bits.
module sky130_sram_1kbyte_1rw1r_8x1024_8 (
  clk0,
  csb0,
  web0,
  wmask0,
  addr0,
  din0,
  dout0,
  clk1,
  csb1,
  addr1,
  dout1
);

  input clk0;
  input csb0;
  input web0;
  input [0:0] wmask0;
  input [9:0] addr0;
  input [7:0] din0;
  output [7:0] dout0;
  input clk1;
  input csb1;
  input [9:0] addr1;
  output [7:0] dout1;

  reg [7:0] dout0;
  reg [7:0] dout1;
  reg [7:0] mem [0:1023];

  // INPUT REGISTERS
  reg csb0_reg;
  reg web0_reg;
  reg [0:0] wmask0_reg;
  reg [9:0] addr0_reg;
  reg [7:0] din0_reg;
  reg csb1_reg;
  reg [9:0] addr1_reg;

  always @(posedge clk0) begin
    csb0_reg <= csb0;
    web0_reg <= web0;
    wmask0_reg <= wmask0;
    addr0_reg <= addr0;
    din0_reg <= din0;
  end

  always @(posedge clk1) begin
    csb1_reg <= csb1;
    addr1_reg <= addr1;
  end

  // PORT 0 WRITE AND READ
  integer byte_index;

  always @(negedge clk0) begin
    if (!csb0_reg && !web0_reg) begin
      for (byte_index = 0; byte_index < 1; byte_index = byte_index + 1) begin
        if (wmask0_reg[byte_index]) begin
          mem[addr0_reg][8*byte_index +: 8] <= din0_reg[8*byte_index +: 8];
        end
      end
    end
  end

  always @(negedge clk0) begin
    if (!csb0_reg && web0_reg) begin
      dout0 <= mem[addr0_reg];
    end
    else begin
      dout0 <= {8{1'bx}};
    end
  end

  // PORT 1 READ
  // A read of the word that port 0 writes on the same edge returns unknown data.
  wire write_collision = !csb0_reg && !web0_reg && (addr0_reg == addr1_reg);

  always @(negedge clk1) begin
    if (!csb1_reg && !write_collision) begin
      dout1 <= mem[addr1_reg];
    end
    else begin
      dout1 <= {8{1'bx}};
    end
  end

endmodule
