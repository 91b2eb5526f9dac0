// Spine traffic counters

module spine_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  input  logic        road_accepted,
  input  logic        beat_taken,
  input  logic [7:0]  beat_lanes,
  input  logic        beat_completion,
  input  logic        beat_event,
  input  logic        beat_overflow,
  input  logic        beat_stalled,

  output logic [31:0] roads,
  output logic [31:0] completions,
  output logic [31:0] hits,
  output logic [31:0] events,
  output logic [31:0] stalls,
  output logic [31:0] overflows
);

  logic       road_strobe;
  logic       completion_strobe;
  logic       event_strobe;
  logic       overflow_strobe;
  logic       stall_strobe;
  logic [3:0] hit_strobe;
  logic [3:0] lane_count;

  // Count the hits of a taken beat
  always_comb begin
    lane_count = '0;
    for (int lane = 0; lane < 8; lane++)
      lane_count = lane_count + 4'(beat_lanes[lane]);
  end

  // Register the strobes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      road_strobe <= 1'b0;
      completion_strobe <= 1'b0;
      event_strobe <= 1'b0;
      overflow_strobe <= 1'b0;
      stall_strobe <= 1'b0;
      hit_strobe <= '0;
    end else begin
      road_strobe <= road_accepted;
      completion_strobe <= beat_taken && beat_completion;
      event_strobe <= beat_taken && beat_event;
      overflow_strobe <= beat_taken && beat_completion && beat_overflow;
      stall_strobe <= beat_stalled;
      hit_strobe <= beat_taken ? lane_count : 4'd0;
    end
  end

  // Add them up
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      roads <= '0;
      completions <= '0;
      hits <= '0;
      events <= '0;
      stalls <= '0;
      overflows <= '0;
    end else begin
      roads <= roads + 32'(road_strobe);
      completions <= completions + 32'(completion_strobe);
      hits <= hits + 32'(hit_strobe);
      events <= events + 32'(event_strobe);
      stalls <= stalls + 32'(stall_strobe);
      overflows <= overflows + 32'(overflow_strobe);
    end
  end

endmodule
