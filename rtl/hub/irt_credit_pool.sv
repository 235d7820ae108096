// Input-queue credits of the eight slices and the credit check of both ingress heads.
module irt_credit_pool (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       accept0,
  input  logic [7:0] request0,
  input  logic [7:0] request1,
  input  logic       backlog0,
  input  logic       backlog1,
  input  logic [7:0] backlog_request0,
  input  logic [7:0] backlog_request1,
  input  logic [7:0] credit_return,
  output logic       grant0,
  output logic       grant1
);

  localparam int COUNT_W = $clog2(irt_pkg::IQ_DEPTH + 1);
  localparam logic [COUNT_W-1:0] FULL = COUNT_W'(irt_pkg::IQ_DEPTH);

  logic [7:0][COUNT_W-1:0] count_q;
  logic [7:0]              take0;
  logic [7:0]              take1;
  logic [7:0]              behind0;
  logic [7:0]              behind1;
  logic                    head1_older;
  logic                    head0_valid;
  logic                    head1_valid;
  logic [1:0]              head_older_q;
  logic [1:0]              backlog_older_q;
  logic [1:0]              held1;
  logic [1:0]              arrival_older;
  logic [1:0]              head_older_left;
  logic [1:0]              backlog_older_left;

  // CREDIT CHECK
  // Two heads for one slice go in age order, because the slice writes stream 0
  // first. The older head needs one credit. The younger goes in the same cycle
  // only if it is stream 1 and a second credit is left. Equal ages count stream 0
  // as the older.
  // A head also waits while the other stream's skid entry, behind that stream's
  // own head, holds an older message for the same slice: that message cannot
  // move in this cycle, and a device's messages keep arrival order across both
  // streams. Stream 1's entry is older than stream 0's head when both of stream
  // 1's held messages are; stream 0's entry is older than stream 1's head when
  // no stream-1 message is older than that entry.
  assign head1_older = head_older_q != 2'd0;
  assign behind0 = (head_older_q == 2'd2) ? backlog_request1 : 8'b0;
  assign behind1 = (backlog_older_q == 2'd0) ? backlog_request0 : 8'b0;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      if (request0[s] & request1[s]) begin
        take0[s] = ~head1_older & (count_q[s] != '0) & ~behind0[s];
        take1[s] = ~behind1[s] & (head1_older ? (count_q[s] != '0) : (count_q[s] > COUNT_W'(1)));
      end else begin
        take0[s] = request0[s] & (count_q[s] != '0) & ~behind0[s];
        take1[s] = request1[s] & (count_q[s] != '0) & ~behind1[s];
      end
    end
  end

  assign grant0 = take0 != 8'b0;
  assign grant1 = take1 != 8'b0;

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 8; s++) begin
        count_q[s] <= FULL;
      end
    end else begin
      for (int s = 0; s < 8; s++) begin
        count_q[s] <= count_q[s] - COUNT_W'(take0[s]) - COUNT_W'(take1[s]) + COUNT_W'(credit_return[s]);
      end
    end
  end

  // HEAD AGES
  // Each message held on stream 0 counts the stream-1 messages that were
  // accepted before it and are still held. Stream 1's head is older than
  // stream 0's head while that count is not zero. A message accepted on stream
  // 0 counts what stream 1 keeps after this cycle, so an equal age is not
  // counted.
  assign head0_valid = request0 != 8'b0;
  assign head1_valid = request1 != 8'b0;
  assign held1 = 2'(head1_valid) + 2'(backlog1);
  assign arrival_older = held1 - 2'(grant1);
  assign head_older_left = head_older_q - 2'(grant1 & (head_older_q != 2'd0));
  assign backlog_older_left = backlog_older_q - 2'(grant1 & (backlog_older_q != 2'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_older_q <= 2'd0;
      backlog_older_q <= 2'd0;
    end else if (~head0_valid | grant0) begin
      head_older_q <= backlog0 ? backlog_older_left : (accept0 ? arrival_older : 2'd0);
      backlog_older_q <= 2'd0;
    end else begin
      head_older_q <= head_older_left;
      backlog_older_q <= accept0 ? arrival_older : backlog_older_left;
    end
  end

endmodule
