`timescale 1ns/1ps

// cover of the traceback queue, bound into traceback_engine beside the extra bench
// (scripts/queue_cover). it counts the final jobs among the queued entries in every
// cycle and prints the most it saw, so that the run shows that the bench reached a
// queue of three final jobs in the engine that the bench's table names

module queue_cover #(
  parameter int WIDTH = 29,
  parameter int DEPTH = 4
) (
  input logic                       clock,
  input logic [$clog2(DEPTH+1)-1:0] count,
  input logic [DEPTH*WIDTH-1:0]     contents
);

  int most = 0;
  longint cycles_at_most = 0;

  always @(posedge clock) begin
    int finals;
    finals = 0;
    for (int i = 0; i < DEPTH; i++) begin
      if (i < int'(count) && contents[i*WIDTH + WIDTH - 1]) begin
        finals++;
      end
    end
    if (finals > most) begin
      most = finals;
      cycles_at_most = 0;
    end
    if (finals == most) begin
      cycles_at_most++;
    end
  end

  final begin
    $display("QUEUE %m: at most %0d final jobs queued, in %0d cycles", most, cycles_at_most);
  end

endmodule

bind traceback_engine queue_cover queue_watch (
  .clock    (clock),
  .count    (count),
  .contents (contents)
);
