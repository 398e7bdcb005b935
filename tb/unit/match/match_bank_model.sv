// Behavioural region bank read port for the matching unit tests
module match_bank_model import trg_pkg::*, match_store_pkg::*; #(
  parameter int REGION = 0
) (
  input  logic      clk,
  input  logic      rst,
  input  logic      req_valid,
  output logic      req_ready,
  input  bank_req_t req,
  output logic      ret_valid,
  input  logic      ret_ready,
  output bank_ret_t ret
);

  typedef struct {
    bank_req_t req;
    longint    due;
  } pending_t;

  pending_t queue [$];
  longint   cycle;
  bit       busy;
  bank_req_t current;
  int       beat;
  int       order [8];

  // crossings are read from the shared store at the time of each beat

  function automatic bank_ret_t beat_of(input bank_req_t r, input int index);
    bank_ret_t b;
    int c = int'(r.bx);
    b.tag  = r.tag;
    b.head = index == 0;
    b.last = index == int'(count[REGION][c]);
    if (index == 0)
      b.data = {count[REGION][c], flags[REGION][c], 16'h0, r.bx};
    else
      b.data = slots[REGION][c][order[index-1]];
    return b;
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      queue.delete();
      busy      <= 0;
      ret_valid <= 0;
      req_ready <= 0;
      cycle     <= 0;
    end else begin
      cycle <= cycle + 1;

      if (req_valid && req_ready) begin
        queue.push_back('{req: req, due: cycle + longint'(latency[REGION]) - 1});
        accepted[REGION].push_back(req);
      end
      req_ready <= queue.size() < 2 && ($urandom_range(99) >= req_stall[REGION]);

      if (ret_valid && ret_ready) begin
        if (ret.last) begin
          busy = 0;
          ret_valid <= 0;
        end else begin
          beat = beat + 1;
        end
      end

      if (!busy && queue.size() > 0 && queue[0].due <= cycle && !hold[REGION]) begin
        current = queue.pop_front().req;
        busy    = 1;
        beat    = 0;
        for (int i = 0; i < 8; i++) order[i] = i;
        if (shuffle[REGION]) begin
          for (int i = int'(count[REGION][current.bx]) - 1; i > 0; i--) begin
            int j, keep;
            j = $urandom_range(i);
            keep = order[i];
            order[i] = order[j];
            order[j] = keep;
          end
        end
      end

      if (busy && !(ret_valid && !ret_ready)) begin
        if ($urandom_range(99) >= ret_stall[REGION]) begin
          ret_valid <= 1;
          ret       <= beat_of(current, beat);
        end else begin
          ret_valid <= 0;
        end
      end else if (!busy) begin
        ret_valid <= 0;
      end
    end
  end

endmodule
