module port_fifo #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  // two entries with registered slots and count: out_ready reaches only three flops, and the
  // data leaves from a register through one multiplexer
  logic [1:0][WIDTH-1:0] entry;
  logic                  write_slot;
  logic                  read_slot;
  logic [1:0]            count;
  logic                  push;
  logic                  pop;

  assign in_ready  = count != 2'd2;
  assign out_valid = count != 2'd0;
  assign out_data  = entry[read_slot];
  assign push      = in_valid && in_ready;
  assign pop       = out_valid && out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      count      <= 2'd0;
      write_slot <= 1'b0;
      read_slot  <= 1'b0;
    end else begin
      count <= count + 2'(push) - 2'(pop);
      if (push) begin
        write_slot <= !write_slot;
      end
      if (pop) begin
        read_slot <= !read_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_slot] <= in_data;
    end
  end

endmodule
