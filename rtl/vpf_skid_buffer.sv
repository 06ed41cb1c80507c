// Input port skid buffer
module vpf_skid_buffer #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             rst_sync_n,
  input  logic             hold_off,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             head_take
);

  logic             ready;
  logic             accept;
  logic             port_valid;
  logic [WIDTH-1:0] port_data;
  logic [1:0]       skid_count;
  logic [WIDTH-1:0] skid_data [2];
  logic             write_ptr;
  logic             read_ptr;
  logic             to_skid;
  logic             skid_take;
  logic [1:0]       skid_count_next;

  // the port register takes every accepted word
  assign in_ready = ready & rst_sync_n;
  assign accept = in_valid & in_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= accept;
    end
    port_data <= in_data;
  end

  // the head is the oldest skid word, else the port register
  assign head_data = (skid_count != 2'd0) ? skid_data[read_ptr] : port_data;
  assign head_valid = (skid_count != 2'd0) | port_valid;

  // a port word that is not taken moves into the skid buffer
  assign skid_take = head_take & (skid_count != 2'd0);
  assign to_skid = port_valid & ~(head_take & (skid_count == 2'd0));
  assign skid_count_next = skid_count + 2'(to_skid) - 2'(skid_take);

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= 2'd0;
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      write_ptr <= write_ptr ^ to_skid;
      read_ptr <= read_ptr ^ skid_take;
    end
  end

  // The free entry copies the port register every cycle, so the data does not wait for the take.
  always_ff @(posedge clk) begin
    if (skid_count != 2'd2) begin
      skid_data[write_ptr] <= port_data;
    end
  end

  // Ready is registered, so it must leave room for the word that arrives while it falls.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
    end else begin
      ready <= ~hold_off & ((32'(skid_count_next) + 32'(accept)) <= 1);
    end
  end

endmodule
