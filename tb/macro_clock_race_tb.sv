`timescale 1ns/1ps
module macro_clock_race_tb;

  localparam int CYCLES = 2000;
  localparam int BRANCH_BUFFERS = 4;

  logic clk = 1'b0;
  logic [7:0] address_d;
  logic [127:0] data_d;
  logic enable_d;
  logic write_d;

  always #0.5 clk = !clk;

  // REGISTERS
  // The kit's scan flops on the register clock's leaf, as in the final netlist. Their QN is inverted back.
  wire register_clk;
  wire [7:0] address_qn;
  wire [127:0] data_qn;
  wire enable_qn;
  wire write_qn;

  BUFx2_ASAP7_75t_R u_leaf (.Y(register_clk), .A(clk));

  for (genvar b = 0; b < 8; b++) begin : g_address
    SDFHx1_ASAP7_75t_R u_flop (.QN(address_qn[b]), .D(address_d[b]), .SE(1'b0), .SI(1'b0), .CLK(register_clk));
  end

  for (genvar b = 0; b < 128; b++) begin : g_data
    SDFHx1_ASAP7_75t_R u_flop (.QN(data_qn[b]), .D(data_d[b]), .SE(1'b0), .SI(1'b0), .CLK(register_clk));
  end

  SDFHx1_ASAP7_75t_R u_enable (.QN(enable_qn), .D(enable_d), .SE(1'b0), .SI(1'b0), .CLK(register_clk));
  SDFHx1_ASAP7_75t_R u_write (.QN(write_qn), .D(write_d), .SE(1'b0), .SI(1'b0), .CLK(register_clk));

  // GATED MACRO CLOCK
  // The gate is enabled by the chip enable, as in the macro wrapper, and its branch has buffers of its own.
  wire gated_clk;
  wire [BRANCH_BUFFERS:0] branch;

  ICGx1_ASAP7_75t_R u_icg (.GCLK(gated_clk), .ENA(!enable_qn), .SE(1'b0), .CLK(clk));
  assign branch[0] = gated_clk;

  for (genvar s = 0; s < BRANCH_BUFFERS; s++) begin : g_branch
    BUFx2_ASAP7_75t_R u_buffer (.Y(branch[s + 1]), .A(branch[s]));
  end

  wire [127:0] read_data;

  fakeram_256x128 u_ram (
    .rd_out  (read_data),
    .addr_in (~address_qn),
    .we_in   (!write_qn),
    .wd_in   (~data_qn),
    .clk     (branch[BRANCH_BUFFERS]),
    .ce_in   (!enable_qn)
  );

  // REFERENCE
  // The pins are read at the falling edge, where they hold what the macro must take at the next rising edge.
  logic [127:0] expected_memory [256];
  logic [7:0] address_before;
  logic [127:0] data_before;
  logic enable_before;
  logic write_before;
  int reads;
  int wrong_reads;

  initial begin
    for (int row = 0; row < 256; row++) begin
      expected_memory[row] = {$urandom(), $urandom(), $urandom(), $urandom()};
      u_ram.memory[row] = expected_memory[row];
    end
    enable_d = 1'b0;
    write_d = 1'b0;
    address_d = '0;
    data_d = '0;
    reads = 0;
    wrong_reads = 0;
    repeat (2) @(negedge clk);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      address_before = ~address_qn;
      data_before = ~data_qn;
      enable_before = !enable_qn;
      write_before = !write_qn;
      address_d = 8'($urandom);
      data_d = {$urandom(), $urandom(), $urandom(), $urandom()};
      enable_d = 1'($urandom_range(0, 3) != 0);
      write_d = 1'($urandom_range(0, 3) == 0);
      @(negedge clk);

      if (enable_before) begin
        reads++;
        if (read_data !== expected_memory[address_before]) begin
          wrong_reads++;
          if (wrong_reads <= 5) begin
            $display("cycle %0d: row %0d read as %h, expected %h", cycle, address_before, read_data,
                     expected_memory[address_before]);
          end
        end
        if (write_before) begin
          expected_memory[address_before] = data_before;
        end
      end
    end

    if (reads > CYCLES / 2 && wrong_reads == 0) begin
      $display("MACRO RACE PASS %0d reads", reads);
    end else begin
      $display("MACRO RACE FAIL %0d of %0d reads wrong", wrong_reads, reads);
    end
    $finish;
  end

endmodule
