// Output port register and skid buffer
module vpf_out_buffer #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             rst_sync_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             ready;
  logic             port_valid;
  logic [WIDTH-1:0] port_data;
  logic [1:0]       skid_count;
  logic [WIDTH-1:0] skid_data [2];
  logic             write_ptr;
  logic             read_ptr;
  logic             leave;
  logic             take;
  logic             in_to_port;
  logic             in_to_skid;
  logic             skid_to_port;
  logic [1:0]       skid_count_next;

  // take a word while ready
  assign in_ready = ready;
  assign take = in_valid & ready;

  // The skid buffer feeds the port register first; it holds words only while the port
  // register is full. The ready input comes in at the last gate of each next state.
  assign leave = out_valid & out_ready;
  assign skid_to_port = leave & (skid_count != 2'd0);
  assign in_to_port = take & (~port_valid | (leave & (skid_count == 2'd0)));
  assign in_to_skid = take & ~in_to_port;

  always_comb begin
    if (leave) begin
      skid_count_next = (skid_count == 2'd0) ? 2'd0 : skid_count - 2'd1 + 2'(take);
    end else if (port_valid) begin
      skid_count_next = skid_count + 2'(take);
    end else begin
      skid_count_next = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      skid_count <= 2'd0;
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
      ready <= 1'b0;
    end else begin
      port_valid <= (port_valid & ~leave) | skid_to_port | in_to_port;
      skid_count <= skid_count_next;
      write_ptr <= write_ptr ^ in_to_skid;
      read_ptr <= read_ptr ^ skid_to_port;
      ready <= skid_count_next != 2'd2;
    end
  end

  // The free entry copies every input word, so only the port register waits for the ready.
  always_ff @(posedge clk) begin
    if (skid_count != 2'd2) begin
      skid_data[write_ptr] <= in_data;
    end
    if (skid_to_port || in_to_port) begin
      port_data <= (skid_count != 2'd0) ? skid_data[read_ptr] : in_data;
    end
  end

  assign out_valid = port_valid & rst_sync_n;
  assign out_data = port_data;

endmodule
