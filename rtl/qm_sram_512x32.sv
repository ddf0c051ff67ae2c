// SRAM wrapper, 512 x 32

module qm_sram_512x32 #(
  parameter bit PORT0_REGISTERED = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        port0_enable,
  input  logic        port0_write,
  input  logic [3:0]  port0_mask,
  input  logic [8:0]  port0_address,
  input  logic [31:0] port0_write_data,
  output logic [31:0] port0_read_data,

  input  logic        port1_enable,
  input  logic [8:0]  port1_address,
  output logic [31:0] port1_read_data
);

  logic        macro_port0_enable;
  logic        macro_port0_write;
  logic [3:0]  macro_port0_mask;
  logic [8:0]  macro_port0_address;
  logic [31:0] macro_port0_write_data;
  logic [31:0] macro_port0_read_data;

  // Port 0 passes through a register stage in the cell strip between the
  // macro and the die edge, because its pins face away from the logic.
  if (PORT0_REGISTERED) begin : g_port0_stage
    logic        enable_q;
    logic        write_q;
    logic [3:0]  mask_q;
    logic [8:0]  address_q;
    logic [31:0] write_data_q;
    logic        read_pending_q;
    logic [31:0] read_data_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        enable_q <= 1'b0;
        write_q <= 1'b0;
        read_pending_q <= 1'b0;
      end else begin
        enable_q <= port0_enable;
        write_q <= port0_write;
        read_pending_q <= enable_q && !write_q;
      end
    end

    always_ff @(posedge clk) begin
      mask_q <= port0_mask;
      address_q <= port0_address;
      write_data_q <= port0_write_data;
    end

    // Capture read data only in the cycle that it is valid
    always_ff @(posedge clk) begin
      if (read_pending_q) begin
        read_data_q <= macro_port0_read_data;
      end
    end

    assign macro_port0_enable = enable_q;
    assign macro_port0_write = write_q;
    assign macro_port0_mask = mask_q;
    assign macro_port0_address = address_q;
    assign macro_port0_write_data = write_data_q;
    assign port0_read_data = read_data_q;
  end else begin : g_port0_direct
    assign macro_port0_enable = port0_enable;
    assign macro_port0_write = port0_write;
    assign macro_port0_mask = port0_mask;
    assign macro_port0_address = port0_address;
    assign macro_port0_write_data = port0_write_data;
    assign port0_read_data = macro_port0_read_data;
  end

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (!macro_port0_enable),
    .web0   (!macro_port0_write),
    .wmask0 (macro_port0_mask),
    .addr0  (macro_port0_address),
    .din0   (macro_port0_write_data),
    .dout0  (macro_port0_read_data),
    .clk1   (clk),
    .csb1   (!port1_enable),
    .addr1  (port1_address),
    .dout1  (port1_read_data)
  );

endmodule
