// Two residual sets of four single-port banks, with the port steering of the ingress and the engine.
module residual_buffer (
  input  logic        clk,
  input  logic        rst_n,

  // INGRESS WRITE
  input  logic        ing_wr_en,
  input  logic        ing_wr_set,
  input  logic [9:0]  ing_wr_tone,
  input  logic [31:0] ing_wr_data,

  // ENGINE PORTS
  input  logic        eng_set,             // set under processing
  input  logic        rd_en,
  input  logic [9:0]  rd_tone,
  input  logic        wb_en,
  input  logic [9:0]  wb_tone,
  input  logic [31:0] wb_data,
  output logic [31:0] rd_data              // four cycles after rd_en
);

  // BANK REQUESTS
  logic [1:0][3:0] ingress_hit;
  logic [1:0][3:0] read_hit;
  logic [1:0][3:0] write_hit;

  always_comb
    for (int s = 0; s < 2; s++)
      for (int b = 0; b < 4; b++) begin
        ingress_hit[s][b] = ing_wr_en && ing_wr_set == 1'(s) && ing_wr_tone[1:0] == 2'(b);
        read_hit[s][b] = rd_en && eng_set == 1'(s) && rd_tone[1:0] == 2'(b);
        write_hit[s][b] = wb_en && eng_set == 1'(s) && wb_tone[1:0] == 2'(b);
      end

  // MACRO INPUT REGISTERS
  logic [1:0][3:0] bank_ce;
  logic [1:0][3:0] bank_we;
  logic [7:0] bank_addr [2][4];
  logic [31:0] bank_wdata [2][4];
  logic [31:0] bank_rdata [2][4];

  always_ff @(posedge clk)
    if (!rst_n) begin
      bank_ce <= '0;
      bank_we <= '0;
    end else begin
      bank_ce <= ingress_hit | read_hit | write_hit;
      bank_we <= ingress_hit | write_hit;
    end

  always_ff @(posedge clk)
    for (int s = 0; s < 2; s++)
      for (int b = 0; b < 4; b++)
        if (ingress_hit[s][b]) begin
          bank_addr[s][b] <= ing_wr_tone[9:2];
          bank_wdata[s][b] <= ing_wr_data;
        end else if (write_hit[s][b]) begin
          bank_addr[s][b] <= wb_tone[9:2];
          bank_wdata[s][b] <= wb_data;
        end else if (read_hit[s][b]) begin
          bank_addr[s][b] <= rd_tone[9:2];
        end

  // MACROS
  sram_256x32 u_set0_bank0 (.clk(clk), .ce(bank_ce[0][0]), .we(bank_we[0][0]), .addr(bank_addr[0][0]),
                            .wdata(bank_wdata[0][0]), .rdata(bank_rdata[0][0]));
  sram_256x32 u_set0_bank1 (.clk(clk), .ce(bank_ce[0][1]), .we(bank_we[0][1]), .addr(bank_addr[0][1]),
                            .wdata(bank_wdata[0][1]), .rdata(bank_rdata[0][1]));
  sram_256x32 u_set0_bank2 (.clk(clk), .ce(bank_ce[0][2]), .we(bank_we[0][2]), .addr(bank_addr[0][2]),
                            .wdata(bank_wdata[0][2]), .rdata(bank_rdata[0][2]));
  sram_256x32 u_set0_bank3 (.clk(clk), .ce(bank_ce[0][3]), .we(bank_we[0][3]), .addr(bank_addr[0][3]),
                            .wdata(bank_wdata[0][3]), .rdata(bank_rdata[0][3]));
  sram_256x32 u_set1_bank0 (.clk(clk), .ce(bank_ce[1][0]), .we(bank_we[1][0]), .addr(bank_addr[1][0]),
                            .wdata(bank_wdata[1][0]), .rdata(bank_rdata[1][0]));
  sram_256x32 u_set1_bank1 (.clk(clk), .ce(bank_ce[1][1]), .we(bank_we[1][1]), .addr(bank_addr[1][1]),
                            .wdata(bank_wdata[1][1]), .rdata(bank_rdata[1][1]));
  sram_256x32 u_set1_bank2 (.clk(clk), .ce(bank_ce[1][2]), .we(bank_we[1][2]), .addr(bank_addr[1][2]),
                            .wdata(bank_wdata[1][2]), .rdata(bank_rdata[1][2]));
  sram_256x32 u_set1_bank3 (.clk(clk), .ce(bank_ce[1][3]), .we(bank_we[1][3]), .addr(bank_addr[1][3]),
                            .wdata(bank_wdata[1][3]), .rdata(bank_rdata[1][3]));

  // READ PIPELINE
  logic macro_read;
  logic macro_set;
  logic [1:0] macro_bank;
  logic [1:0][3:0] macro_reads;
  logic hold_valid;
  logic hold_set;
  logic [1:0] hold_bank;
  logic [31:0] hold_data [2][4];
  logic pins_read;
  logic pins_set;
  logic [1:0] pins_bank;

  always_ff @(posedge clk)
    if (!rst_n) begin
      pins_read <= 1'b0;
      macro_read <= 1'b0;
      hold_valid <= 1'b0;
      macro_reads <= '0;
    end else begin
      pins_read <= rd_en;
      macro_read <= pins_read;
      hold_valid <= macro_read;
      macro_reads <= bank_ce & ~bank_we;
    end

  always_ff @(posedge clk) begin
    pins_set <= eng_set;
    pins_bank <= rd_tone[1:0];
    macro_set <= pins_set;
    macro_bank <= pins_bank;
    hold_set <= macro_set;
    hold_bank <= macro_bank;
  end

  // read data registered beside each macro
  always_ff @(posedge clk)
    for (int s = 0; s < 2; s++)
      for (int b = 0; b < 4; b++)
        if (macro_reads[s][b])
          hold_data[s][b] <= bank_rdata[s][b];

  always_ff @(posedge clk)
    if (hold_valid)
      rd_data <= hold_data[hold_set][hold_bank];

  // CHECKS
  // Each bank takes at most one access per cycle: the ingress owns the other set, and the
  // write-back lag of 5 never falls on the bank being read.
  one_access_per_bank: assert property (
    @(posedge clk) disable iff (!rst_n)
    (ingress_hit & read_hit) == '0 && (ingress_hit & write_hit) == '0 && (read_hit & write_hit) == '0);

endmodule
