`timescale 1ns/1ps

// Probes of the slice and the macros, bound from outside the design

// Clock share records
// Each macro clock pin probe keeps its count here, so that one reporter can
// print every pin at the end of the run.
package isb_probe_pkg;
  string  share_macro [$];
  string  share_pin [$];
  longint share_clocked [$];
endpackage

// Macro pins
// Bound to the macro models, which every level keeps as instances, so the
// same probes work on the RTL, on a flattened design and on a netlist.
module isb_macro_probe #(parameter bit CURSOR_TABLE = 1'b0) (
  input wire       enable,
  input wire       write,
  input wire [7:0] address
);
  int    slice;
  int    half;
  string where;

  function automatic int digit_after(string text, string key);
    for (int i = 0; i + key.len() < text.len(); i++) begin
      if (text.substr(i, i + key.len() - 1) == key && text[i + key.len()] inside {["0":"9"]}) begin
        return text[i + key.len()] - "0";
      end
    end
    return -1;
  endfunction

  initial begin
    isb_tb.probes_bound = 1'b1;
    where = $sformatf("%m");
    slice = digit_after(where, "u_slice");
    half = digit_after(where, "u_cursor");
  end

  always @(posedge isb_tb.clk_core) begin
    isb_tb.macro_pins(where, slice, CURSOR_TABLE ? half : -1, enable === 1'b1, write === 1'b1);
  end

  // A cursor table word is {local tile, leaf}, so with 8 leaves the leaf's
  // top bit is never set on an access.
  always @(posedge isb_tb.clk_core) begin
    if (CURSOR_TABLE && enable === 1'b1 && address[3] !== 1'b0 && !isb_tb.scan_window) begin
      isb_tb.fail($sformatf("%m: cursor table access at %h, a leaf beyond the 8 leaves", address));
    end
  end
endmodule

bind fakeram_256x64 isb_macro_probe #(1'b0) u_pin_probe (.enable(ce_in), .write(we_in), .address(addr_in));
bind fakeram7_256x34 isb_macro_probe #(1'b1) u_pin_probe (.enable(ce_in), .write(we_in), .address(addr_in));
bind fakeregfile_128x64 isb_macro_probe #(1'b0) u_pin_probe (.enable(ren_in | wen_in), .write(wen_in), .address(8'd0));

// Macro clock pins
// The gated pin must rise at every clk_core edge at which its port is
// enabled. It rises a few delta cycles after clk_core in the RTL and in a
// netlist without delays, so each edge is judged at the falling edge after it.
module isb_clock_pin_probe #(parameter string PIN = "clk") (
  input wire clock,
  input wire enable
);
  import isb_probe_pkg::*;

  string   macro;
  int      index;
  realtime core_rise = -1.0;
  realtime pin_rise = -2.0;
  bit      enabled = 1'b0;
  bit      running = 1'b0;

  initial begin
    macro = $sformatf("%m");
    for (int i = macro.len() - 1; i > 0; i--) begin
      if (macro[i] == ".") begin
        macro = macro.substr(0, i - 1);
        break;
      end
    end
    index = share_macro.size();
    share_macro.push_back(macro);
    share_pin.push_back(PIN);
    share_clocked.push_back(0);
  end

  always @(posedge clock) begin
    pin_rise = $realtime;
  end

  always @(posedge isb_tb.clk_core) begin
    core_rise = $realtime;
    enabled = enable === 1'b1;
    running = isb_tb.rst_core_n === 1'b1;
  end

  always @(negedge isb_tb.clk_core) begin
    if (enabled && pin_rise != core_rise) begin
      isb_tb.fail($sformatf("%s %s: port enabled at the clk_core edge at %0.3f ns, but its clock gate held the pin low",
                            macro, PIN, core_rise));
    end
    if (running && pin_rise == core_rise) begin
      share_clocked[index]++;
    end
    enabled = 1'b0;
  end
endmodule

// Clock share report
// Cycles and clocked edges both count only the clk_core edges at which
// rst_core_n is high. The shares are printed from a final block, after the
// testbench's verdict, so a report that cannot be made prints its own BENCH
// FAIL there.
module isb_clock_share_report;
  import isb_probe_pkg::*;

  localparam int MACRO_CLOCK_PINS = 32;

  longint cycles = 0;

  always @(posedge isb_tb.clk_core) begin
    if (isb_tb.rst_core_n === 1'b1) begin
      cycles++;
    end
  end

  final begin
    string lines [$];
    if (isb_tb.test_name == "workload") begin
      foreach (share_macro[i]) begin
        lines.push_back($sformatf("clocked share %s %s %0d %0d %0.2f", share_macro[i], share_pin[i], share_clocked[i],
                                  cycles, cycles > 0 ? 100.0 * share_clocked[i] / cycles : 0.0));
      end
      lines.sort();
      foreach (lines[i]) begin
        $display("%s", lines[i]);
      end
      if (share_macro.size() != MACRO_CLOCK_PINS || cycles == 0) begin
        $display("BENCH FAIL: clock shares of %0d macro clock pins, expected %0d, over %0d cycles", share_macro.size(),
                 MACRO_CLOCK_PINS, cycles);
      end
    end
  end
endmodule

bind fakeram_256x64 isb_clock_pin_probe #("clk") u_clk_probe (.clock(clk), .enable(ce_in));
bind fakeram7_256x34 isb_clock_pin_probe #("clk") u_clk_probe (.clock(clk), .enable(ce_in));
bind fakeregfile_128x64 isb_clock_pin_probe #("wclk") u_wclk_probe (.clock(wclk), .enable(wen_in));
bind fakeregfile_128x64 isb_clock_pin_probe #("rclk") u_rclk_probe (.clock(rclk), .enable(ren_in));
bind isb_top isb_clock_share_report u_share_report ();

// Slice contracts
// Bound to the slice's own modules, so they run wherever the slice is
// simulated as its RTL. A flattened or synthesized slice has no such modules
// and leaves them out. A scan shift leaves the state arbitrary, so each
// contract stops while test_mode is 1 and starts again with the next reset.
module isb_leaf_probe (
  input logic         clk,
  input logic         rst_n,
  input logic         load_current,
  input logic         advance,
  input logic         pending,
  input logic         ahead,
  input logic         next_valid,
  input logic [7:0]   show_left,
  input logic         req_valid,
  input logic         req_first,
  input logic         req_hidden,
  input logic         req_grant,
  input logic [255:0] slots
);
  logic fresh;
  logic given_out;
  logic was_reset = 1'b0;
  logic judging = 1'b0;

  always @(posedge clk) begin
    if (isb_tb.test_mode === 1'b1) begin
      judging <= 1'b0;
    end else if (rst_n !== 1'b1) begin
      judging <= 1'b1;
    end
    if (rst_n !== 1'b1 || !judging) begin
      fresh <= 1'b0;
      given_out <= 1'b0;
      was_reset <= rst_n === 1'b0;
    end else begin
      // queue known after reset, for the four-state simulator
      if (was_reset && $isunknown(slots)) begin
        isb_tb.fail($sformatf("%m: queue slots unknown after reset"));
      end
      was_reset <= 1'b0;

      // request class
      if (req_valid && (req_first !== (fresh && !ahead) || req_hidden !== ahead)) begin
        isb_tb.fail($sformatf("%m: refill asked as first %b hidden %b, segment %s and %s", req_first, req_hidden,
                              fresh ? string'("not yet fetched from") : string'("already fetched from"),
                              ahead ? string'("hidden") : string'("shown")));
      end
      if (load_current) begin
        fresh <= 1'b1;
      end else if (req_grant) begin
        fresh <= 1'b0;
      end

      // prefetch as soon as the segment is given out
      if (given_out && !ahead) begin
        isb_tb.fail($sformatf("%m: segment given out and next cursor held, but no prefetch"));
      end
      given_out <= !advance && !ahead && !pending && next_valid && show_left == 8'd0;
    end
  end
endmodule

module isb_arbiter_probe
  import isb_pkg::*;
(
  input logic                   clk,
  input logic                   rst_n,
  input logic [LEAVES-1:0]      req_valid,
  input logic [LEAVES-1:0]      req_first,
  input logic [LEAVES-1:0]      req_hidden,
  input logic [LEAVES-1:0][1:0] req_bank,
  input logic [LEAVES-1:0]      grant
);
  int    last_served [4] = '{LEAVES - 1, LEAVES - 1, LEAVES - 1, LEAVES - 1};
  string where;
  logic  judging = 1'b0;

  initial where = $sformatf("%m");

  function automatic int class_of(int i);
    return req_first[i] ? 0 : !req_hidden[i] ? 1 : 2;
  endfunction

  always @(posedge clk) begin
    int best;
    int chosen;
    int leaf;
    if (isb_tb.test_mode === 1'b1) begin
      judging <= 1'b0;
    end else if (rst_n !== 1'b1) begin
      judging <= 1'b1;
    end
    if (rst_n !== 1'b1 || !judging) begin
      last_served = '{LEAVES - 1, LEAVES - 1, LEAVES - 1, LEAVES - 1};
    end else begin
      for (int b = 0; b < 4; b++) begin
        // best class first, then the first leaf after the last one served
        best = 3;
        chosen = -1;
        for (int step = 1; step <= LEAVES; step++) begin
          leaf = (last_served[b] + step) % LEAVES;
          if (req_valid[leaf] && req_bank[leaf] == 2'(b) && class_of(leaf) < best) begin
            best = class_of(leaf);
            chosen = leaf;
          end
        end
        for (int i = 0; i < LEAVES; i++) begin
          if (req_bank[i] == 2'(b) && (grant[i] && req_valid[i]) != (i == chosen)) begin
            isb_tb.fail($sformatf("%s: bank %0d granted leaf %0d, expected leaf %0d", where, b, i, chosen));
          end
        end
        if (chosen >= 0) begin
          last_served[b] = chosen;
        end
      end
    end
  end
endmodule

module isb_tile_seq_probe
  import isb_pkg::*;
(
  input logic            clk,
  input logic            rst_n,
  input logic            start_tile,
  input logic            start_next,
  input logic            switch_tile,
  input logic            half_end,
  input logic            count_to_tile,
  input logic            count_to_next,
  input logic [LEAF_W:0] leaves,
  input logic            tile_counted
);
  int   tile_counts;
  int   next_counts;
  logic judging = 1'b0;

  always @(posedge clk) begin
    if (isb_tb.test_mode === 1'b1) begin
      judging <= 1'b0;
    end else if (rst_n !== 1'b1) begin
      judging <= 1'b1;
    end
    if (rst_n !== 1'b1 || !judging) begin
      tile_counts <= 0;
      next_counts <= 0;
    end else begin
      // the root opens only on a tile whose every cursor is counted
      if (tile_counted && tile_counts != int'(leaves)) begin
        isb_tb.fail($sformatf("%m: tile counted after %0d of %0d cursors", tile_counts, leaves));
      end
      if (start_tile || half_end) begin
        tile_counts <= 0;
      end else if (switch_tile) begin
        tile_counts <= next_counts + int'(count_to_tile);
      end else begin
        tile_counts <= tile_counts + int'(count_to_tile);
      end
      if (start_next || switch_tile) begin
        next_counts <= 0;
      end else begin
        next_counts <= next_counts + int'(count_to_next);
      end
    end
  end
endmodule

bind isb_leaf isb_leaf_probe u_contract_probe (
  .clk          (clk),
  .rst_n        (rst_n),
  .load_current (load_current),
  .advance      (advance),
  .pending      (pending),
  .ahead        (ahead),
  .next_valid   (next_valid),
  .show_left    (show_left),
  .req_valid    (req_valid),
  .req_first    (req_first),
  .req_hidden   (req_hidden),
  .req_grant    (req_grant),
  .slots        ({slot[7], slot[6], slot[5], slot[4], slot[3], slot[2], slot[1], slot[0]})
);

bind isb_bank_arbiter isb_arbiter_probe u_contract_probe (
  .clk        (clk),
  .rst_n      (rst_n),
  .req_valid  (req_valid),
  .req_first  (req_first),
  .req_hidden (req_hidden),
  .req_bank   (req_bank),
  .grant      (grant)
);

bind isb_tile_seq isb_tile_seq_probe u_contract_probe (
  .clk           (clk),
  .rst_n         (rst_n),
  .start_tile    (start_tile),
  .start_next    (start_next),
  .switch_tile   (switch_tile),
  .half_end      (half_end),
  .count_to_tile (count_to_tile),
  .count_to_next (count_to_next),
  .leaves        (leaves),
  .tile_counted  (tile_counted)
);
