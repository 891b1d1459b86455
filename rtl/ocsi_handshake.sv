// Four-phase request and answer between two clock domains.
module ocsi_handshake (
  // SOURCE HALF
  input  logic src_clk,
  input  logic src_rst,      // own reset or the other domain's, synchronized
  input  logic src_start,    // launch when src_idle
  output logic src_idle,
  output logic src_done,     // pulse: the answer has arrived

  // DESTINATION HALF
  input  logic dst_clk,
  input  logic dst_rst,      // own reset or the other domain's, synchronized
  output logic dst_pending,  // level: a request waits for its answer
  input  logic dst_answer    // taken only while dst_pending
);

  logic request;        // source domain
  logic answer_seen;
  logic answer;         // destination domain
  logic request_seen;

  // SOURCE HALF
  always_ff @(posedge src_clk) begin
    if (src_rst) begin
      request <= 1'b0;
    end else if (src_start && src_idle) begin
      request <= 1'b1;
    end else if (answer_seen) begin
      request <= 1'b0;
    end
  end

  ocsi_sync u_answer_sync (
    .clk (src_clk),
    .rst (src_rst),
    .d   (answer),
    .q   (answer_seen)
  );

  // A new request waits until the previous answer has been withdrawn.
  assign src_idle = !request && !answer_seen;
  assign src_done = request && answer_seen;

  // DESTINATION HALF
  ocsi_sync u_request_sync (
    .clk (dst_clk),
    .rst (dst_rst),
    .d   (request),
    .q   (request_seen)
  );

  always_ff @(posedge dst_clk) begin
    if (dst_rst) begin
      answer <= 1'b0;
    end else if (dst_answer && dst_pending) begin
      answer <= 1'b1;
    end else if (!request_seen) begin
      answer <= 1'b0;
    end
  end

  assign dst_pending = request_seen && !answer;

endmodule
