// Four-phase request and acknowledge crossing with request data held by the source.
module cdc_handshake #(
  parameter int WIDTH = 1,
  parameter bit SOURCE_HOLDS = 1'b0   // src_data steady from the start to src_done
) (
  // SOURCE DOMAIN
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_cancel,   // destination domain seen in reset
  input  logic             src_start,    // taken only while src_idle
  input  logic [WIDTH-1:0] src_data,
  output logic             src_idle,
  output logic             src_done,     // acknowledge seen, request drops next

  // DESTINATION DOMAIN
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  input  logic             dst_cancel,   // source domain seen in reset
  output logic             dst_valid,    // request up and not answered
  output logic [WIDTH-1:0] dst_data,
  input  logic             dst_answer    // raises the acknowledge while dst_valid
);

  logic             request;
  logic             acknowledge;
  logic             request_seen;
  logic             acknowledge_seen;
  logic [WIDTH-1:0] held_data;

  // SOURCE SIDE
  sync_cell #(.WIDTH(1)) u_ack_sync (
    .clk (src_clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  assign src_idle = !request && !acknowledge_seen;
  assign src_done = request && acknowledge_seen && !src_cancel;

  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      request <= 1'b0;
    end else if (src_cancel || acknowledge_seen) begin
      request <= 1'b0;
    end else if (src_start && src_idle) begin
      request <= 1'b1;
    end
  end

  // Copied at the start and held until the next start, which waits for the acknowledge to fall. A
  // source that keeps its data steady itself needs no copy.
  if (SOURCE_HOLDS) begin : g_source_data
    assign held_data = src_data;
  end else begin : g_held_data
    always_ff @(posedge src_clk) begin
      if (src_start && src_idle) begin
        held_data <= src_data;
      end
    end
  end

  // DESTINATION SIDE
  sync_cell #(.WIDTH(1)) u_req_sync (
    .clk (dst_clk),
    .d   (request),
    .q   (request_seen)
  );

  assign dst_valid = request_seen && !acknowledge && !dst_cancel;
  assign dst_data = held_data;

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      acknowledge <= 1'b0;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end else if (dst_answer && dst_valid) begin
      acknowledge <= 1'b1;
    end
  end

endmodule
