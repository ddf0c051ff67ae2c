// Link banks
//
// Entry of a slot in bank slot[11:9], word slot[8:0]:
//   11:0 next, 12 next EOF, 13 next CLP, 27:16 prev, 28 EOF, 29 CLP
// Next and its flags sit in bytes 0-1, so that the old tail's next and a
// free-list push are masked writes that leave prev alone.
//
// Port 0 schedule per cell time (request cycle; the register stage adds
// one cycle each way, so read data return three cycles later):
//
//   phase  port 0 access
//   0      free-list refill read
//   2      dequeue head-entry read
//   4      spare
//   6      release push write
//   8      link new entry write
//   10     link old tail's next write
//   odd    push-out walk push writes
//   12     push-out walk push writes
//
// Port 1 of every bank belongs to the push-out walk. Its read data come
// after the falling edge, so each bank's prev pointer and flags are
// registered beside the bank and the bank is selected after that register.
// walk_entry = {CLP, EOF, prev} of a walk read is valid in the cycle after
// the read, and is 0 when no read was made.

module qm_link_mem (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        free_valid,
  input  logic        free_write,
  input  logic [3:0]  free_mask,
  input  logic [11:0] free_slot,
  input  logic [31:0] free_data,

  input  logic        dequeue_valid,
  input  logic [11:0] dequeue_slot,

  input  logic        link_valid,
  input  logic [3:0]  link_mask,
  input  logic [11:0] link_slot,
  input  logic [31:0] link_data,

  output logic [31:0] read_data,

  input  logic        walk_valid,
  input  logic [11:0] walk_slot,
  output logic [13:0] walk_entry
);

  // Merge the port 0 requests
  logic        request_valid;
  logic        request_write;
  logic [3:0]  request_mask;
  logic [11:0] request_slot;
  logic [31:0] request_data;

  always_comb begin
    request_valid = free_valid || dequeue_valid || link_valid;
    request_write = (free_valid && free_write) || link_valid;
    request_mask = ({4{free_valid}} & free_mask) | ({4{link_valid}} & link_mask);
    request_slot = ({12{free_valid}} & free_slot)
                   | ({12{dequeue_valid}} & dequeue_slot)
                   | ({12{link_valid}} & link_slot);
    request_data = ({32{free_valid}} & free_data) | ({32{link_valid}} & link_data);
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      single_request: assert (32'(free_valid) + 32'(dequeue_valid) + 32'(link_valid) <= 1)
        else $error("two link port 0 requests in one cycle");
    end
  end

  // Bank selects
  logic [7:0]  port0_enable;
  logic [7:0]  port1_enable;
  logic [31:0] port0_data [8];
  logic [31:0] port1_data [8];

  for (genvar b = 0; b < 8; b++) begin : g_select
    assign port0_enable[b] = request_valid && request_slot[11:9] == 3'(b);
    assign port1_enable[b] = walk_valid && walk_slot[11:9] == 3'(b);
  end

  // Macros
  qm_sram_512x32 u_link_ram0 (
    .clk              (clk),
    .rst_n            (rst_n),
    .port0_enable     (port0_enable[0]),
    .port0_write      (request_write),
    .port0_mask       (request_mask),
    .port0_address    (request_slot[8:0]),
    .port0_write_data (request_data),
    .port0_read_data  (port0_data[0]),
    .port1_enable     (port1_enable[0]),
    .port1_address    (walk_slot[8:0]),
    .port1_read_data  (port1_data[0])
  );

  qm_sram_512x32 u_link_ram1 (
    .clk              (clk),
    .rst_n            (rst_n),
    .port0_enable     (port0_enable[1]),
    .port0_write      (request_write),
    .port0_mask       (request_mask),
    .port0_address    (request_slot[8:0]),
    .port0_write_data (request_data),
    .port0_read_data  (port0_data[1]),
    .port1_enable     (port1_enable[1]),
    .port1_address    (walk_slot[8:0]),
    .port1_read_data  (port1_data[1])
  );

  qm_sram_512x32 u_link_ram2 (
    .clk              (clk),
    .rst_n            (rst_n),
    .port0_enable     (port0_enable[2]),
    .port0_write      (request_write),
    .port0_mask       (request_mask),
    .port0_address    (request_slot[8:0]),
    .port0_write_data (request_data),
    .port0_read_data  (port0_data[2]),
    .port1_enable     (port1_enable[2]),
    .port1_address    (walk_slot[8:0]),
    .port1_read_data  (port1_data[2])
  );

  qm_sram_512x32 u_link_ram3 (
    .clk              (clk),
    .rst_n            (rst_n),
    .port0_enable     (port0_enable[3]),
    .port0_write      (request_write),
    .port0_mask       (request_mask),
    .port0_address    (request_slot[8:0]),
    .port0_write_data (request_data),
    .port0_read_data  (port0_data[3]),
    .port1_enable     (port1_enable[3]),
    .port1_address    (walk_slot[8:0]),
    .port1_read_data  (port1_data[3])
  );

  qm_sram_512x32 u_link_ram4 (
    .clk              (clk),
    .rst_n            (rst_n),
    .port0_enable     (port0_enable[4]),
    .port0_write      (request_write),
    .port0_mask       (request_mask),
    .port0_address    (request_slot[8:0]),
    .port0_write_data (request_data),
    .port0_read_data  (port0_data[4]),
    .port1_enable     (port1_enable[4]),
    .port1_address    (walk_slot[8:0]),
    .port1_read_data  (port1_data[4])
  );

  qm_sram_512x32 u_link_ram5 (
    .clk              (clk),
    .rst_n            (rst_n),
    .port0_enable     (port0_enable[5]),
    .port0_write      (request_write),
    .port0_mask       (request_mask),
    .port0_address    (request_slot[8:0]),
    .port0_write_data (request_data),
    .port0_read_data  (port0_data[5]),
    .port1_enable     (port1_enable[5]),
    .port1_address    (walk_slot[8:0]),
    .port1_read_data  (port1_data[5])
  );

  qm_sram_512x32 u_link_ram6 (
    .clk              (clk),
    .rst_n            (rst_n),
    .port0_enable     (port0_enable[6]),
    .port0_write      (request_write),
    .port0_mask       (request_mask),
    .port0_address    (request_slot[8:0]),
    .port0_write_data (request_data),
    .port0_read_data  (port0_data[6]),
    .port1_enable     (port1_enable[6]),
    .port1_address    (walk_slot[8:0]),
    .port1_read_data  (port1_data[6])
  );

  qm_sram_512x32 u_link_ram7 (
    .clk              (clk),
    .rst_n            (rst_n),
    .port0_enable     (port0_enable[7]),
    .port0_write      (request_write),
    .port0_mask       (request_mask),
    .port0_address    (request_slot[8:0]),
    .port0_write_data (request_data),
    .port0_read_data  (port0_data[7]),
    .port1_enable     (port1_enable[7]),
    .port1_address    (walk_slot[8:0]),
    .port1_read_data  (port1_data[7])
  );

  // Follow the bank of each port 0 read to its data
  logic [2:0] read_bank1_q;
  logic [2:0] read_bank2_q;
  logic [2:0] read_bank3_q;

  always_ff @(posedge clk) begin
    read_bank1_q <= request_slot[11:9];
    read_bank2_q <= read_bank1_q;
    read_bank3_q <= read_bank2_q;
  end

  assign read_data = port0_data[read_bank3_q];

  // Register each bank's walk fields beside the bank
  logic [13:0] walk_field_q [8];

  for (genvar b = 0; b < 8; b++) begin : g_walk_field
    always_ff @(posedge clk) begin
      walk_field_q[b] <= port1_data[b][29:16];
    end
  end

  // Follow the walk's bank to its registered fields
  // The select is one-hot and reset, so that no read gives 0.
  logic [7:0] walk_read_q;
  logic [7:0] walk_select_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_read_q <= '0;
      walk_select_q <= '0;
    end else begin
      walk_read_q <= port1_enable;
      walk_select_q <= walk_read_q;
    end
  end

  always_comb begin
    walk_entry = '0;
    for (int b = 0; b < 8; b++) begin
      walk_entry = walk_entry | (walk_field_q[b] & {14{walk_select_q[b]}});
    end
  end

endmodule
