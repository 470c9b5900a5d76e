// Profile memory with engine writes and bus reads across the clock crossing.
module profile_store (
  // COMPUTE DOMAIN
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fabric_in_reset,   // bus domain seen in reset
  input  logic        eng_prof_we,
  input  logic [6:0]  eng_prof_addr,
  input  logic [63:0] eng_prof_wdata,

  // BUS DOMAIN
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        compute_in_reset,  // compute domain seen in reset
  input  logic        prof_read,         // held until prof_read_done
  input  logic [6:0]  prof_entry,
  output logic        prof_read_done,
  output logic [63:0] prof_data
);

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_MACRO,
    READ_CAPTURE
  } read_state_t;

  read_state_t read_state;
  logic        read_valid;
  logic [6:0]  read_entry;
  logic        read_issue;
  logic        read_capture;
  logic        sram_ce;
  logic        sram_we;
  logic [6:0]  sram_addr;
  logic [63:0] sram_wdata;
  logic [63:0] sram_rdata;
  logic [63:0] read_hold;

  // CROSSING
  cdc_handshake #(.WIDTH(7)) u_read_handshake (
    .src_clk    (hclk),
    .src_rst_n  (hrst_n),
    .src_cancel (compute_in_reset),
    .src_start  (prof_read),
    .src_data   (prof_entry),
    .src_idle   (),
    .src_done   (prof_read_done),
    .dst_clk    (clk),
    .dst_rst_n  (rst_n),
    .dst_cancel (fabric_in_reset),
    .dst_valid  (read_valid),
    .dst_data   (read_entry),
    .dst_answer (read_capture)
  );

  // READ SEQUENCE
  // A read waits for a cycle without an engine write, because engine writes always win.
  assign read_issue = read_state == READ_IDLE && read_valid && !eng_prof_we;
  assign read_capture = read_state == READ_CAPTURE && read_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_state <= READ_IDLE;
    end else if (!read_valid) begin
      read_state <= READ_IDLE;
    end else begin
      case (read_state)
        READ_IDLE: begin
          if (read_issue) begin
            read_state <= READ_MACRO;
          end
        end
        READ_MACRO: begin
          read_state <= READ_CAPTURE;
        end
        default: begin
          read_state <= READ_IDLE;
        end
      endcase
    end
  end

  // MACRO PORT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
    end else begin
      sram_ce <= eng_prof_we || read_issue;
      sram_we <= eng_prof_we;
    end
  end

  always_ff @(posedge clk) begin
    if (eng_prof_we || read_issue) begin
      sram_addr <= eng_prof_we ? eng_prof_addr : read_entry;
    end
    if (eng_prof_we) begin
      sram_wdata <= eng_prof_wdata;
    end
  end

  sram_128x64 u_sram (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  // Loaded only for a live request, and held until the next one
  always_ff @(posedge clk) begin
    if (read_capture) begin
      read_hold <= sram_rdata;
    end
  end

  // BUS SIDE HOLDING REGISTER
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      prof_data <= 64'd0;
    end else if (prof_read_done) begin
      prof_data <= read_hold;
    end
  end

endmodule
