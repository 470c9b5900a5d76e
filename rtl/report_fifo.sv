// Four-entry report queue in front of the report stream.
module report_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        eng_rpt_push,
  input  logic [63:0] eng_rpt_data,
  output logic [2:0]  rpt_free,
  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic [63:0] rpt_data
);

  localparam int DEPTH = 4;

  // The head register drives the stream and three more entries wait behind it. rpt_ready arrives
  // late in the cycle, so it only selects between two head values made from registered state.
  logic [63:0] head;
  logic [63:0] store [3];
  logic [1:0]  read_pointer;
  logic [1:0]  write_pointer;
  logic [1:0]  stored;
  logic [2:0]  count;
  logic        pop;
  logic        push_to_store;
  logic        take_from_store;
  logic [63:0] head_after_pop;
  logic [63:0] head_after_hold;
  logic [2:0]  count_next;

  assign pop = rpt_valid && rpt_ready;
  assign take_from_store = pop && stored != 2'd0;
  assign push_to_store = eng_rpt_push && rpt_valid && !(pop && stored == 2'd0);
  assign rpt_data = head;

  always_comb begin
    count_next = count;
    if (eng_rpt_push && !pop) begin
      count_next = count + 3'd1;
    end else if (pop && !eng_rpt_push) begin
      count_next = count - 3'd1;
    end
  end

  // OCCUPANCY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 3'd0;
      stored <= 2'd0;
      read_pointer <= 2'd0;
      write_pointer <= 2'd0;
      rpt_valid <= 1'b0;
      rpt_free <= 3'(DEPTH);
    end else begin
      count <= count_next;
      rpt_valid <= count_next != 3'd0;
      rpt_free <= 3'(DEPTH) - count_next;
      if (push_to_store && !take_from_store) begin
        stored <= stored + 2'd1;
      end else if (take_from_store && !push_to_store) begin
        stored <= stored - 2'd1;
      end
      if (push_to_store) begin
        write_pointer <= write_pointer == 2'd2 ? 2'd0 : write_pointer + 2'd1;
      end
      if (take_from_store) begin
        read_pointer <= read_pointer == 2'd2 ? 2'd0 : read_pointer + 2'd1;
      end
    end
  end

  // ENTRIES
  // A push while the head is full always writes the free slot at write_pointer. It only counts
  // when the head is not emptied into an empty store in the same cycle.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (eng_rpt_push && rpt_valid && write_pointer == 2'(i)) begin
        store[i] <= eng_rpt_data;
      end
    end
  end

  always_comb begin
    case (read_pointer)
      2'd0: head_after_pop = store[0];
      2'd1: head_after_pop = store[1];
      default: head_after_pop = store[2];
    endcase
    if (stored == 2'd0) begin
      head_after_pop = eng_rpt_data;
    end
  end

  assign head_after_hold = rpt_valid ? head : eng_rpt_data;

  always_ff @(posedge clk) begin
    head <= pop ? head_after_pop : head_after_hold;
  end

  // CHECKS
  push_when_full: assert property (@(posedge clk) disable iff (!rst_n) eng_rpt_push |-> count != 3'(DEPTH));

endmodule
