// Slice output queue: two writes a cycle, a registered output and credits toward the top.
module irt_output_queue #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 6,
  parameter int CREDITS = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       first_valid,       // the older of the two writes
  input  logic [WIDTH-1:0]           first_data,
  input  logic                       second_valid,
  input  logic [WIDTH-1:0]           second_data,
  input  logic                       credit,
  output logic                       out_valid,
  output logic [WIDTH-1:0]           out_data,
  output logic [$clog2(DEPTH+1)-1:0] count             // entries waiting behind the output register
);

  localparam int INDEX_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int CREDIT_W = $clog2(CREDITS + 1);

  function automatic logic [INDEX_W-1:0] next_index(input logic [INDEX_W-1:0] index);
    next_index = (index == INDEX_W'(DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  logic                credit_captured;
  logic [CREDIT_W-1:0] credits;
  logic [INDEX_W-1:0]  write_index;
  logic [INDEX_W-1:0]  read_index;
  logic [WIDTH-1:0]    storage [DEPTH];

  // SEND
  logic             can_send;
  logic             queue_empty;
  logic             bypass;
  logic             pop;
  logic             send;
  logic [WIDTH-1:0] send_data;

  // A credit captured from the top counts in the cycle after its capture, before it is added,
  // so the loop to the top's return queue and back takes 4 cycles and 4 credits keep one
  // message a cycle moving.
  assign can_send = (credits != '0) || credit_captured;
  assign queue_empty = count == '0;
  assign bypass = can_send && queue_empty;
  assign pop = can_send && !queue_empty;
  assign send = pop || (bypass && (first_valid || second_valid));

  logic [WIDTH-1:0] head_data;

  always_comb begin
    head_data = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (read_index == INDEX_W'(entry)) begin
        head_data = head_data | storage[entry];
      end
    end
  end

  assign send_data = (!queue_empty ? head_data : '0)
                   | ((queue_empty && first_valid) ? first_data : '0)
                   | ((queue_empty && !first_valid) ? second_data : '0);

  // QUEUE WRITES
  // An empty queue with a credit sends the older write at once and keeps only the other.
  logic             write_a_valid;
  logic [WIDTH-1:0] write_a_data;
  logic             write_b_valid;

  assign write_a_valid = bypass ? (first_valid && second_valid) : (first_valid || second_valid);
  assign write_a_data = ((bypass || !first_valid) ? second_data : '0)
                      | ((!bypass && first_valid) ? first_data : '0);
  assign write_b_valid = !bypass && first_valid && second_valid;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             write_a_here;
    logic             write_b_here;
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    assign write_a_here = write_a_valid && (write_index == INDEX_W'(entry));
    assign write_b_here = write_b_valid && (next_index(write_index) == INDEX_W'(entry));

    irt_clock_gate entry_gate (
      .clk         (clk),
      .enable      (write_a_here || write_b_here),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= (write_a_here ? write_a_data : '0) | (write_b_here ? second_data : '0);
    end

    assign storage[entry] = value;
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end
    else begin
      if (write_b_valid) begin
        write_index <= next_index(next_index(write_index));
      end
      else if (write_a_valid) begin
        write_index <= next_index(write_index);
      end
      if (pop) begin
        read_index <= next_index(read_index);
      end
      count <= count + COUNT_W'(write_a_valid) + COUNT_W'(write_b_valid) - COUNT_W'(pop);
    end
  end

  // CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_captured <= 1'b0;
      credits <= CREDIT_W'(CREDITS);
    end
    else begin
      credit_captured <= credit;
      credits <= credits - CREDIT_W'(send) + CREDIT_W'(credit_captured);
    end
  end

  // OUTPUT REGISTER
  logic out_clk;

  irt_clock_gate out_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= send_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end
    else begin
      out_valid <= send;
    end
  end

endmodule
