// AHB-Lite slave for the register map and the profile window.
module ahb_slave #(
  parameter int LANES = 8
) (
  input  logic        hclk,
  input  logic        hresetn,             // raw port, for the front end
  input  logic        hrst_n,              // synchronized, for the logic behind it

  // BUS
  input  logic        ahb_hsel,
  input  logic        ahb_hwrite,
  input  logic        ahb_hready,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // CONFIGURATION REGISTERS
  output logic [11:0] reg_addr,
  output logic        reg_write,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  output logic        commit_start,
  input  logic        commit_outstanding,
  output logic        clear_request,
  output logic [5:0]  clear_mask,
  input  logic        clear_done,
  input  logic        compute_in_reset,

  // PROFILE
  output logic        prof_read,
  output logic [6:0]  prof_entry,
  input  logic        prof_read_done,
  input  logic [63:0] prof_data
);

  typedef enum logic [1:0] {
    KIND_PLAIN,       // zero wait states
    KIND_PROFILE,     // profile low word, waits for the compute side
    KIND_CLEAR,       // error clear, waits for the compute side
    KIND_ERROR
  } kind_t;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_HOLD,       // captured while the logic behind is in reset
    PHASE_WAIT,
    PHASE_DATA,       // completes at the next edge
    PHASE_ERROR_FIRST,
    PHASE_ERROR_SECOND
  } phase_t;

  localparam logic [31:0] ID_VALUE = {8'h02, 12'h000, 4'd5, 8'(LANES)};

  phase_t      phase;
  kind_t       data_kind;
  logic [11:0] data_addr;
  logic        data_write;
  logic [2:0]  data_size;
  logic        hreadyout_reg;
  logic        hresp_reg;
  logic        transfer;
  logic        commit_busy;
  kind_t       address_kind;
  kind_t       held_kind;

  // DECODE
  function automatic kind_t classify(
    input logic [11:0] addr,
    input logic        write,
    input logic [2:0]  size,
    input logic        outstanding,
    input logic        in_reset
  );
    logic control;
    logic resource;
    logic profile;
    logic commit;
    logic clear;
    logic writable;

    control = addr[11:5] == 7'd0 && addr[4:2] <= 3'd4;
    resource = addr[11:8] == 4'h1 && addr[7:4] <= 4'd4 && addr[3:2] != 2'd3;
    profile = addr[11:10] == 2'b01 && addr[9:3] <= 7'd124;
    commit = control && addr[4:2] == 3'd1;
    clear = control && addr[4:2] == 3'd3;
    writable = commit || clear || resource;

    if (size != 3'b010 || addr[1:0] != 2'd0 || !(control || resource || profile) || (write && !writable)) begin
      return KIND_ERROR;
    end
    if (write && (commit || resource) && outstanding) begin
      return KIND_ERROR;
    end
    if (in_reset && ((write && (commit || clear)) || profile)) begin
      return KIND_ERROR;
    end
    if (profile && !addr[2]) begin
      return KIND_PROFILE;
    end
    if (write && clear) begin
      return KIND_CLEAR;
    end
    return KIND_PLAIN;
  endfunction

  // A COMMIT write counts as outstanding from its data phase, since the request rises only at the edge that
  // ends it and a write in the next address phase would reach the pending registers after that edge.
  assign commit_busy = commit_outstanding || commit_start;
  assign transfer = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign address_kind = classify(ahb_haddr, ahb_hwrite, ahb_hsize, commit_busy, compute_in_reset);
  assign held_kind = classify(data_addr, data_write, data_size, commit_busy, compute_in_reset);

  // FRONT END
  // These flops reset straight from the port, so a transfer in the first cycle after the
  // release is captured while the rest of the bus logic still leaves its synchronizer.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      phase <= PHASE_IDLE;
      data_kind <= KIND_PLAIN;
      data_addr <= 12'd0;
      data_write <= 1'b0;
      data_size <= 3'd0;
      hreadyout_reg <= 1'b1;
      hresp_reg <= 1'b0;
    end else if (ahb_hready) begin
      if (transfer) begin
        data_addr <= ahb_haddr;
        data_write <= ahb_hwrite;
        data_size <= ahb_hsize;
        data_kind <= address_kind;
        if (!hrst_n) begin
          phase <= PHASE_HOLD;
          hreadyout_reg <= 1'b0;
          hresp_reg <= 1'b0;
        end else begin
          case (address_kind)
            KIND_ERROR: begin
              phase <= PHASE_ERROR_FIRST;
              hreadyout_reg <= 1'b0;
              hresp_reg <= 1'b1;
            end
            KIND_PLAIN: begin
              phase <= PHASE_DATA;
              hreadyout_reg <= 1'b1;
              hresp_reg <= 1'b0;
            end
            default: begin
              phase <= PHASE_WAIT;
              hreadyout_reg <= 1'b0;
              hresp_reg <= 1'b0;
            end
          endcase
        end
      end else begin
        phase <= PHASE_IDLE;
        hreadyout_reg <= 1'b1;
        hresp_reg <= 1'b0;
      end
    end else begin
      case (phase)
        PHASE_HOLD: begin
          if (hrst_n) begin
            data_kind <= held_kind;
            case (held_kind)
              KIND_ERROR: begin
                phase <= PHASE_ERROR_FIRST;
                hresp_reg <= 1'b1;
              end
              KIND_PLAIN: begin
                phase <= PHASE_DATA;
                hreadyout_reg <= 1'b1;
              end
              default: begin
                phase <= PHASE_WAIT;
              end
            endcase
          end
        end
        PHASE_WAIT: begin
          if (compute_in_reset) begin
            phase <= PHASE_ERROR_FIRST;
            hresp_reg <= 1'b1;
          end else if (data_kind == KIND_PROFILE ? prof_read_done : clear_done) begin
            phase <= PHASE_DATA;
            hreadyout_reg <= 1'b1;
          end
        end
        PHASE_ERROR_FIRST: begin
          phase <= PHASE_ERROR_SECOND;
          hreadyout_reg <= 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

  // Forced to OKAY and ready while the bus reset is asserted
  assign ahb_hreadyout = hreadyout_reg || !hresetn;
  assign ahb_hresp = hresp_reg && hresetn;

  // REGISTER ACCESS
  assign reg_addr = data_addr;
  assign reg_wdata = ahb_hwdata;
  assign reg_write = phase == PHASE_DATA && data_kind == KIND_PLAIN && data_write && data_addr[11:8] == 4'h1;
  assign commit_start = phase == PHASE_DATA && data_kind == KIND_PLAIN && data_write && data_addr[11:8] == 4'h0;
  assign clear_request = phase == PHASE_WAIT && data_kind == KIND_CLEAR;
  assign clear_mask = ahb_hwdata[5:0];
  assign prof_read = phase == PHASE_WAIT && data_kind == KIND_PROFILE;
  assign prof_entry = data_addr[9:3];

  // READ DATA
  always_comb begin
    if (data_addr[11:10] == 2'b01) begin
      ahb_hrdata = data_addr[2] ? prof_data[63:32] : prof_data[31:0];
    end else if (data_addr == 12'h000) begin
      ahb_hrdata = ID_VALUE;
    end else begin
      ahb_hrdata = reg_rdata;
    end
  end

endmodule
