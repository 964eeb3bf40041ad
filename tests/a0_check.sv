`timescale 1ns/1ps

// checks of stage A0, bound into decoder_core at four lanes. an item is tagged at issue
// and carried by the checker's own shift register, so the checks do not rest on the
// design's stage registers. the reference of each lane's best, pointer and margin is
// formed from the store in the A0 cycle, the reference emission from the buffer and
// table outputs in the E1 cycle, and m from the checker's own minimum of the metrics
// written for the previous flow of the slot

module a0_check (
  input logic                  clock,
  input logic                  reset_n,
  input logic                  issue_valid,
  input logic                  issue_slot,
  input logic [3:0]            issue_cycle,
  input logic                  issue_first,
  input logic                  issue_bank,
  input logic [1:0]            issue_buffer,
  input logic [191:0]          penalties,
  input logic [63:0]           read_data,
  input logic [1:0][63:0]      table_data,
  input logic [1:0][1:0][31:0][15:0] store_metrics,
  input logic [31:0][15:0]     read_metrics,
  input logic [3:0][16:0]      lane_best,
  input logic [3:0][2:0]       lane_pointer,
  input logic [3:0][4:0]       lane_margin,
  input logic [3:0][17:0]      lane_emission,
  input logic [3:0][15:0]      lane_metric,
  input logic [3:0][7:0][16:0] lane_candidate,
  input logic [3:0][2:0]       acs_length,
  input logic [3:0][2:0]       store_length
);

  localparam int LANES = 4;
  localparam int TURN = 8;

  function automatic int penalty_index(int i, int h, int p);
    if (i == h) return 8 + p;
    if (i == ((h + 1) & 7)) return 12 + p;
    return i;
  endfunction

  function automatic int predecessor_phase(int i, int h, int p);
    if (i == h) return (p + 1) & 3;
    if (i == ((h + 1) & 7)) return (p + 3) & 3;
    return p;
  endfunction

  typedef struct packed {
    logic       valid;
    logic       slot;
    logic [3:0] cycle;
    logic       first;
    logic       bank;
    logic [1:0] buffer;
  } tag_t;

  tag_t tag [1:6];
  logic [3:0][16:0] ref_best [4:6];
  logic [3:0][2:0] ref_pointer [4:6];
  logic [3:0][4:0] ref_margin [4:6];
  logic [3:0][7:0][16:0] ref_candidate [4:6];
  int ref_emission [4:6][4];
  int ref_minimum [4:6];
  int slot_minimum [2];
  int flow_running;
  logic [1:0] minimum_known;

  int checked [16];
  int checked_first;
  int checked_read;
  int faults;

  bit reset_seen = 1'b0;

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
      for (int k = 1; k <= 6; k++) tag[k] <= '0;
      minimum_known <= '0;
    end else begin
      tag[1] <= '{issue_valid, issue_slot, issue_cycle, issue_first, issue_bank, issue_buffer};
      for (int k = 2; k <= 6; k++) tag[k] <= tag[k-1];

      // A0: read select, initial pattern, reference compare-select
      if (tag[3].valid && reset_seen) begin
        automatic int h, p, s, q, c, best_index, best_value, second_value;
        automatic logic [3:0][16:0] best_row;
        automatic logic [3:0][2:0] pointer_row;
        automatic logic [3:0][4:0] margin_row;
        automatic logic [3:0][7:0][16:0] candidate_row;
        for (s = 0; s < 32; s++) begin
          automatic int expected;
          if (tag[3].first) expected = (s % 4 == 0) ? 0 : 65535;
          else expected = store_metrics[tag[3].slot][~tag[3].bank][s];
          if (read_metrics[s] != 16'(expected)) begin
            $error("a0_check: A0 read of state %0d is %0d, expected %0d (slot %0d cycle %0d first %0d)",
                   s, read_metrics[s], expected, tag[3].slot, tag[3].cycle, tag[3].first);
            faults++;
          end
        end
        checked_read++;
        for (int lane = 0; lane < LANES; lane++) begin
          s = LANES * tag[3].cycle + lane;
          h = s >> 2;
          p = s & 3;
          if (acs_length[lane] != 3'(h) || store_length[lane] != 3'(h)) begin
            $error("a0_check: lane %0d length copies %0d and %0d in A0, state length %0d", lane,
                   acs_length[lane], store_length[lane], h);
            faults++;
          end
          best_index = 0;
          best_value = 1 << 30;
          for (int i = 0; i < 8; i++) begin
            automatic int metric_value;
            q = predecessor_phase(i, h, p);
            if (tag[3].first) metric_value = (q == 0) ? 0 : 65535;
            else metric_value = store_metrics[tag[3].slot][~tag[3].bank][4*i+q];
            c = metric_value + int'(penalties[12*penalty_index(i, h, p) +: 12]);
            candidate_row[lane][i] = 17'(c);
            if (c < best_value) begin
              best_value = c;
              best_index = i;
            end
          end
          second_value = 1 << 30;
          for (int i = 0; i < 8; i++) begin
            if (i != best_index && int'(candidate_row[lane][i]) < second_value) second_value = int'(candidate_row[lane][i]);
          end
          best_row[lane] = 17'(best_value);
          pointer_row[lane] = 3'(best_index);
          margin_row[lane] = 5'((second_value - best_value > 31) ? 31 : second_value - best_value);
        end
        ref_best[4] <= best_row;
        ref_pointer[4] <= pointer_row;
        ref_margin[4] <= margin_row;
        ref_candidate[4] <= candidate_row;
        ref_minimum[4] <= tag[3].first ? 0 : slot_minimum[tag[3].slot];
        if (!tag[3].first && !minimum_known[tag[3].slot]) begin
          $error("a0_check: flow of slot %0d without a known previous minimum", tag[3].slot);
          faults++;
        end

        // E1 in the same cycle: reference emission
        for (int lane = 0; lane < LANES; lane++) begin
          automatic int x, mu, w, o, d, k, half, state;
          automatic logic [31:0] word;
          state = LANES * tag[3].cycle + lane;
          p = state & 3;
          k = p >> 1;
          half = p & 1;
          word = table_data[k][32*half +: 32];
          x = int'($signed(read_data[16*tag[3].buffer +: 16]));
          mu = int'($signed(word[31:16]));
          w = int'(word[15:8]);
          o = int'(word[7:0]);
          d = x - mu;
          if (d > 2047) d = 2047;
          if (d < -2048) d = -2048;
          ref_emission[4][lane] <= o + ((w * d * d) >>> 16);
        end
      end
      for (int k = 5; k <= 6; k++) begin
        ref_best[k] <= ref_best[k-1];
        ref_pointer[k] <= ref_pointer[k-1];
        ref_margin[k] <= ref_margin[k-1];
        ref_candidate[k] <= ref_candidate[k-1];
        ref_emission[k] <= ref_emission[k-1];
        ref_minimum[k] <= ref_minimum[k-1];
      end

      // A1: registered candidates
      if (tag[4].valid && reset_seen) begin
        for (int lane = 0; lane < LANES; lane++) begin
          for (int i = 0; i < 8; i++) begin
            if (lane_candidate[lane][i] != ref_candidate[4][lane][i]) begin
              $error("a0_check: lane %0d candidate %0d is %0d in A1, expected %0d (cycle %0d)", lane, i,
                     lane_candidate[lane][i], ref_candidate[4][lane][i], tag[4].cycle);
              faults++;
            end
          end
        end
      end

      // A3: best, pointer, margin, e - m and the metric of one state and flow
      if (tag[6].valid && reset_seen) begin
        automatic int lowest;
        lowest = 1 << 30;
        for (int lane = 0; lane < LANES; lane++) begin
          automatic int normalized, total, metric_value;
          normalized = ref_emission[6][lane] - ref_minimum[6];
          total = int'(ref_best[6][lane]) + normalized;
          metric_value = (total > 65535) ? 65535 : total;
          if (lane_best[lane] != ref_best[6][lane] || lane_pointer[lane] != ref_pointer[6][lane]
              || lane_margin[lane] != ref_margin[6][lane]) begin
            $error("a0_check: lane %0d A3 best %0d pointer %0d margin %0d, expected %0d %0d %0d (slot %0d cycle %0d)",
                   lane, lane_best[lane], lane_pointer[lane], lane_margin[lane], ref_best[6][lane],
                   ref_pointer[6][lane], ref_margin[6][lane], tag[6].slot, tag[6].cycle);
            faults++;
          end
          if (lane_emission[lane] != 18'(normalized)) begin
            $error("a0_check: lane %0d A3 e - m is %0d, expected %0d (slot %0d cycle %0d)", lane,
                   $signed(lane_emission[lane]), normalized, tag[6].slot, tag[6].cycle);
            faults++;
          end
          if (lane_metric[lane] != 16'(metric_value)) begin
            $error("a0_check: lane %0d A3 metric is %0d, expected %0d (slot %0d cycle %0d)", lane,
                   lane_metric[lane], metric_value, tag[6].slot, tag[6].cycle);
            faults++;
          end
          if (metric_value < lowest) lowest = metric_value;
        end
        checked[tag[6].cycle]++;
        if (tag[6].first) checked_first++;

        // the checker's own minimum of the slot's flow, for its next flow
        if (tag[6].cycle == 0) flow_running = lowest;
        else if (lowest < flow_running) flow_running = lowest;
        if (tag[6].cycle == 4'(TURN - 1)) begin
          slot_minimum[tag[6].slot] = (lowest < flow_running) ? lowest : flow_running;
          minimum_known[tag[6].slot] <= 1'b1;
        end
      end
    end
  end

  final begin
    $display("a0_check: %0d A0 reads checked, A3 items per slot cycle t=0..7: %0d %0d %0d %0d %0d %0d %0d %0d, flow 0 items %0d, faults %0d",
             checked_read, checked[0], checked[1], checked[2], checked[3], checked[4], checked[5],
             checked[6], checked[7], checked_first, faults);
  end

endmodule

// resets seen with the new stage full
module reset_probe (
  input logic       core_clk,
  input logic       core_rst_n,
  input logic       cfg_rst_n,
  input logic [8:1] stage_valid
);
  logic [8:1] last_valid;
  int core_full;
  int core_total;
  int cfg_full;
  int cfg_total;

  always @(posedge core_clk) last_valid <= stage_valid;

  always @(negedge core_rst_n) begin
    core_total++;
    if (&last_valid[6:3]) core_full++;
  end

  always @(negedge cfg_rst_n) begin
    cfg_total++;
    if (&last_valid[6:3]) cfg_full++;
  end

  final begin
    $display("reset_probe: core resets %0d, with A0..A3 full %0d; cfg resets %0d, with A0..A3 full %0d",
             core_total, core_full, cfg_total, cfg_full);
  end
endmodule

bind decoder_core a0_check a0_rules (
  .clock          (clock),
  .reset_n        (reset_n),
  .issue_valid    (issue_valid),
  .issue_slot     (issue_slot),
  .issue_cycle    (issue_cycle),
  .issue_first    (issue_first),
  .issue_bank     (issue_bank),
  .issue_buffer   (issue_buffer),
  .penalties      (penalties),
  .read_data      (read_data),
  .table_data     (table_data),
  .store_metrics  (store.metrics),
  .read_metrics   (store.read_metrics),
  .lane_best      ({lane_pair[3].acs_unit.best, lane_pair[2].acs_unit.best, lane_pair[1].acs_unit.best, lane_pair[0].acs_unit.best}),
  .lane_pointer   ({lane_pair[3].acs_unit.best_pointer, lane_pair[2].acs_unit.best_pointer, lane_pair[1].acs_unit.best_pointer, lane_pair[0].acs_unit.best_pointer}),
  .lane_margin    ({lane_pair[3].acs_unit.best_margin, lane_pair[2].acs_unit.best_margin, lane_pair[1].acs_unit.best_margin, lane_pair[0].acs_unit.best_margin}),
  .lane_emission  (normalized_emission),
  .lane_metric    (metric),
  .lane_candidate ({lane_pair[3].acs_unit.candidate, lane_pair[2].acs_unit.candidate, lane_pair[1].acs_unit.candidate, lane_pair[0].acs_unit.candidate}),
  .acs_length     ({lane_pair[3].acs_unit.length[0], lane_pair[2].acs_unit.length[0], lane_pair[1].acs_unit.length[0], lane_pair[0].acs_unit.length[0]}),
  .store_length   ({store.lane_select[3].length[0], store.lane_select[2].length[0], store.lane_select[1].length[0], store.lane_select[0].length[0]})
);

bind basecaller reset_probe reset_rules (
  .core_clk    (core_clk),
  .core_rst_n  (core_rst_n),
  .cfg_rst_n   (cfg_rst_n),
  .stage_valid (decoder_core.stage_valid)
);
