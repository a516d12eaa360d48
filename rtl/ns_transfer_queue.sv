module ns_transfer_queue #(
  parameter int WIDTH = 12,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             push,
  input  logic [WIDTH-1:0] push_entry,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty,
  output logic             full
);

  localparam int INDEX = DEPTH > 2 ? 2 : 1;

  logic [WIDTH-1:0] entry [DEPTH];
  logic [INDEX-1:0] read_index;
  logic [INDEX-1:0] write_index;
  logic [INDEX:0]   count;

  assign head = entry[read_index];
  assign empty = count == '0;
  assign full = count == (INDEX+1)'(DEPTH);

  always_ff @(posedge clk) begin
    if (push)
      entry[write_index] <= push_entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      read_index <= '0;
      write_index <= '0;
      count <= '0;
    end else begin
      if (push)
        write_index <= write_index + 1'b1;
      if (pop)
        read_index <= read_index + 1'b1;
      if (push && !pop)
        count <= count + 1'b1;
      else if (pop && !push)
        count <= count - 1'b1;
    end
  end

endmodule
