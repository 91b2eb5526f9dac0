// Hit link input and partition crossing

module spine_link (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_enable,

  input  logic        hit_valid,
  output logic        hit_ready,
  input  logic        hit_eoe,
  input  logic [31:0] hit_data,

  output logic        link_valid,
  output logic        link_eoe,
  output logic [31:0] link_data,
  input  logic        link_ready,

  output logic        layer_up
);

  logic             ready_register;
  logic             accept;
  logic             send;
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             write_pointer;
  logic             read_pointer;
  logic [1:0][32:0] entry;
  logic             partition_ready;

  // Accept from the hit link
  assign hit_ready = ready_register && port_enable;
  assign accept = hit_valid && hit_ready;

  // Send while the partition has room
  assign send = partition_ready && count != 2'd0;

  // Track the skid buffer
  assign count_next = count + 2'(accept) - 2'(send);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      ready_register <= 1'b0;
    end else begin
      count <= count_next;
      if (accept)
        write_pointer <= !write_pointer;
      if (send)
        read_pointer <= !read_pointer;
      ready_register <= count_next != 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (accept)
      entry[write_pointer] <= {hit_eoe, hit_data};
  end

  // Drive the crossing register
  always_ff @(posedge clk) begin
    if (!rst_n)
      link_valid <= 1'b0;
    else
      link_valid <= send;
  end

  always_ff @(posedge clk) begin
    if (send)
      {link_eoe, link_data} <= entry[read_pointer];
  end

  // Capture link_ready and note that the layer has come up
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partition_ready <= 1'b0;
      layer_up <= 1'b0;
    end else begin
      partition_ready <= link_ready;
      layer_up <= layer_up || partition_ready;
    end
  end

endmodule
