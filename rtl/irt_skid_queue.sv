// Cycle 4 of the lookup: the skid queue, the credit counter and R5, and the
// reservation count behind hdr_ready.
// A header reserves a queue entry when it is accepted and frees it when its
// vector leaves R5, so SKID_DEPTH reservations always have room and the
// pipeline never stalls. R5 sends the queue head, or R4 directly when the
// queue is empty, in a cycle that starts with a credit. A read-back word in R4
// takes R5 instead, with no credit and no change to the queue.
module irt_skid_queue
  import irt_slice_pkg::*;
#(
  parameter int SKID_DEPTH = 16
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        links_up,
  input  logic        command_bubble,
  input  logic        hdr_valid,
  output logic        hdr_ready,

  input  logic        result_valid,
  input  logic        result_readback,
  input  result_t     result,

  input  logic        res_credit,
  output logic        res_valid,
  output logic        res_readback,
  output logic [63:0] res_ports,
  output logic [15:0] res_tag,
  output logic [7:0]  res_status
);

  // Counters are sized for SKID_DEPTH up to 16. The head and tail pointers
  // are one-hot, so that each head bit selects one entry of the R5 multiplexer.
  logic [4:0]            reserved;
  logic [4:0]            credits;
  logic [4:0]            occupancy;
  logic [SKID_DEPTH-1:0] head;
  logic [SKID_DEPTH-1:0] tail;

  // Reservations
  // Both outcomes of the accept are prepared, because hdr_valid arrives late.
  logic       accept;
  logic [4:0] reserved_kept;
  logic       ready_if_accept;
  logic       ready_if_idle;
  logic       ready_next;

  assign accept = hdr_valid & hdr_ready;
  assign reserved_kept = reserved - {4'd0, res_valid};
  assign ready_if_accept = reserved_kept < 5'(SKID_DEPTH - 1);
  assign ready_if_idle = reserved_kept < 5'(SKID_DEPTH);
  assign ready_next = links_up & ~command_bubble & (accept ? ready_if_accept : ready_if_idle);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reserved <= '0;
      hdr_ready <= 1'b0;
    end else begin
      reserved <= reserved_kept + {4'd0, accept};
      hdr_ready <= ready_next;
    end
  end

  // Send decision
  logic credit_held;
  logic empty;
  logic pop;
  logic bypass;
  logic send;
  logic push;

  assign credit_held = credits != 5'd0;
  assign empty = occupancy == 5'd0;
  assign pop = credit_held & ~result_readback & ~empty;
  assign bypass = credit_held & ~result_readback & empty & result_valid;
  assign send = pop | bypass;
  assign push = result_valid & ~bypass;

  // Credits and pointers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits <= '0;
      occupancy <= '0;
      head <= SKID_DEPTH'(1);
      tail <= SKID_DEPTH'(1);
    end else begin
      credits <= credits + {4'd0, res_credit & links_up} - {4'd0, send};
      occupancy <= occupancy + {4'd0, push} - {4'd0, pop};
      if (pop)
        head <= {head[SKID_DEPTH-2:0], head[SKID_DEPTH-1]};
      if (push)
        tail <= {tail[SKID_DEPTH-2:0], tail[SKID_DEPTH-1]};
    end
  end

  // Entries
  result_t [SKID_DEPTH-1:0] entry;

  for (genvar slot = 0; slot < SKID_DEPTH; slot++) begin : g_entry
    logic enable;
    logic gated_clk;

    assign enable = (push & tail[slot]) | ~reset_n;

    irt_clock_gate u_gate (
      .clk        (clk),
      .enable     (enable),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    result_t stored;

    always_ff @(posedge gated_clk) begin
      if (!reset_n)
        stored <= '0;
      else
        stored <= result;
    end

    assign entry[slot] = stored;
  end

  // R5
  result_t head_entry;
  result_t sent;

  always_comb begin
    head_entry = '0;
    for (int slot = 0; slot < SKID_DEPTH; slot++) begin
      if (head[slot])
        head_entry = head_entry | entry[slot];
    end
  end

  assign sent = pop ? head_entry : result;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      res_valid <= 1'b0;
      res_readback <= 1'b0;
      res_tag <= '0;
      res_status <= '0;
      res_ports <= '0;
    end else begin
      res_valid <= send;
      res_readback <= result_readback;
      if (send | result_readback) begin
        res_tag <= sent.tag;
        res_status <= sent.status;
        res_ports <= sent.ports;
      end
    end
  end

endmodule
