module pid_sram_512x32 (
  input  logic        clk,
  input  logic        quiesce,

  input  logic        enable0,
  input  logic        write0,
  input  logic [3:0]  mask0,
  input  logic [8:0]  address0,
  input  logic [31:0] wdata0,
  output logic [31:0] rdata0,

  input  logic        enable1,
  input  logic [8:0]  address1,
  output logic [31:0] rdata1
);

  logic        select0_n;
  logic        select1_n;
  logic [31:0] dout0;
  logic [31:0] dout1;

  assign select0_n = ~enable0 | quiesce;
  assign select1_n = ~enable1 | quiesce;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (select0_n),
    .web0   (~write0),
    .wmask0 (mask0),
    .addr0  (address0),
    .din0   (wdata0),
    .dout0  (dout0),
    .clk1   (clk),
    .csb1   (select1_n),
    .addr1  (address1),
    .dout1  (dout1)
  );

  // read pending flags
  logic pending0;
  logic pending1;

  always_ff @(posedge clk) begin
    pending0 <= ~select0_n & ~write0;
    pending1 <= ~select1_n;
  end

  // capture registers
  // the macro drives dout only after the falling edge and blanks it after
  // every rising edge, so data is taken in the cycle after the read only
  logic [31:0] capture0;
  logic [31:0] capture1;

  always_ff @(posedge clk) begin
    if (pending0) begin
      capture0 <= dout0;
    end
    if (pending1) begin
      capture1 <= dout1;
    end
  end

  assign rdata0 = capture0;
  assign rdata1 = capture1;

endmodule
