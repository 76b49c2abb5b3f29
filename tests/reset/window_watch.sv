`timescale 1ns / 1ps

package window_watch_pkg;

  // the monitors that record edges for the bench: a macro of this width, in a scope
  // whose name holds target_part (empty for any), and the core side of one node
  int    target_width = 0;
  string target_part = "";
  string held_part = "";

  // bumped by the bench to load every watched macro with its pattern
  int load_serial = 0;

  // edges of the target macro
  realtime write_edge = -1.0;
  int      write_addr = -1;
  realtime load_edge = -1.0;
  int      load_addr = -1;
  realtime gate_rise = -1.0;
  logic    gate_enable;
  logic    men;

  // edges of the target node's core side
  realtime request_rise = -1.0;
  realtime held_load = -1.0;

  int violations = 0;
  int damaged_words = 0;
  int held_damages = 0;

  function automatic bit contains(input string text, input string part);
    if (part.len() == 0) return 1'b1;
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic logic [63:0] pattern(input int width, input int address);
    logic [63:0] word;
    word = {16'hC0DE ^ 16'(address * 16'h0101), 16'h5A00 + 16'(address), 16'h3C00 ^ 16'(address << 3),
            16'h0F00 + 16'(address * 7)};
    return (width >= 64) ? word : word & ((64'd1 << width) - 1);
  endfunction

endpackage

// Setup, hold and width checks of a single-port macro and of its wrapper's clock gate.
// The kit's behavioural model declares these checks but its notifier drives nothing, so
// here a check that fails damages the word or words that the macro may have written:
// the addressed word before and after the change. A damaged word holds DAMAGED rather
// than unknown, because the reset runs start from two-state registers. Changes in the
// time step of a clock edge are taken as launched by that edge, as timing analysis
// covers them.
module sram_window_watch #(
  parameter int AW = 9,
  parameter int DW = 64,
  // largest values of the slow_1p08V_125C tables of the macro, in ns; a negative setup counts as 0
  parameter realtime MEN_SETUP = 0.9738,
  parameter realtime MEN_HOLD = 0.9074,
  parameter realtime WEN_SETUP = 0.9699,
  parameter realtime WEN_HOLD = 0.9113,
  parameter realtime REN_SETUP = 0.6457,
  parameter realtime REN_HOLD = 0.9387,
  parameter realtime ADDR_SETUP = 0.0,
  parameter realtime ADDR_HOLD = 1.3801,
  parameter realtime DIN_SETUP = 0.0,
  parameter realtime DIN_HOLD = 1.2178,
  parameter realtime CLK_HIGH_MIN = 0.4,
  // sg13g2_slgcp_1, GATE against CLK, slow_1p08V_125C
  parameter realtime GATE_SETUP = 0.6881,
  parameter realtime GATE_HOLD = 0.1908
) (
  input logic          a_clk,
  input logic          a_men,
  input logic          a_wen,
  input logic          a_ren,
  input logic [AW-1:0] a_addr,
  input logic [DW-1:0] a_din,
  input logic          clk,
  input logic          gate_enable
);

  localparam realtime STEP = 0.001;
  localparam logic [63:0] DAMAGED = 64'hDEAD_DEAD_DEAD_DEAD;
  localparam int MEN = 0;
  localparam int WEN = 1;
  localparam int REN = 2;
  localparam int ADDR = 3;
  localparam int DIN = 4;
  localparam int GATE = 5;
  localparam int PINS = 6;
  localparam string PIN_NAME [PINS] = '{"A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN", "gate enable"};
  localparam realtime SETUP [PINS] = '{MEN_SETUP, WEN_SETUP, REN_SETUP, ADDR_SETUP, DIN_SETUP, GATE_SETUP};
  localparam realtime HOLD [PINS] = '{MEN_HOLD, WEN_HOLD, REN_HOLD, ADDR_HOLD, DIN_HOLD, GATE_HOLD};
  localparam realtime WIDEST_SETUP = (MEN_SETUP > WEN_SETUP) ? MEN_SETUP : WEN_SETUP;

  string scope;
  bit is_target;

  // per pin: time of the last change, of the last change in an earlier step, and the values around them
  realtime changed [PINS];
  realtime changed_before [PINS];
  logic [AW-1:0] addr_seen;
  logic [AW-1:0] addr_before;
  logic [AW-1:0] addr_older;
  logic men_seen;
  logic men_before;
  logic wen_seen;
  logic wen_before;

  // the last rising edge of A_CLK and of the ungated clock
  realtime clk_edge = -1.0e9;
  realtime last_damage = -1.0e9;
  realtime macro_edge = -1.0e9;
  bit macro_edge_active;
  logic [AW-1:0] macro_edge_addr;

  initial begin
    scope = $sformatf("%m");
    for (int pin = 0; pin < PINS; pin++) begin
      changed[pin] = -1.0e9;
      changed_before[pin] = -1.0e9;
    end
    #0;
    is_target = DW == window_watch_pkg::target_width && window_watch_pkg::contains(scope, window_watch_pkg::target_part);
  end

  always @(window_watch_pkg::target_width or window_watch_pkg::target_part) begin
    is_target = DW == window_watch_pkg::target_width && window_watch_pkg::contains(scope, window_watch_pkg::target_part);
  end

  always @(window_watch_pkg::load_serial) begin
    for (int address = 0; address < 2 ** AW; address++) begin
      i_SRAM_1P_behavioral_bm_bist.memory[address] = DW'(window_watch_pkg::pattern(DW, address));
    end
  end

  function automatic void note_change(input int pin);
    if (changed[pin] != $realtime) begin
      changed_before[pin] = changed[pin];
      changed[pin] = $realtime;
      if (pin == ADDR) begin
        addr_older = addr_before;
        addr_before = addr_seen;
      end
      if (pin == MEN) men_before = men_seen;
      if (pin == WEN) wen_before = wen_seen;
    end
  endfunction

  // the last change of a pin before the time step at 'at'
  function automatic realtime last_change(input int pin, input realtime at);
    return (changed[pin] == at) ? changed_before[pin] : changed[pin];
  endfunction

  function automatic logic men_at(input realtime at);
    return (changed[MEN] == at) ? men_before : men_seen;
  endfunction

  function automatic logic wen_at(input realtime at);
    return (changed[WEN] == at) ? wen_before : wen_seen;
  endfunction

  function automatic logic [AW-1:0] addr_at(input realtime at);
    return (changed[ADDR] == at) ? addr_before : addr_seen;
  endfunction

  // whether the address changed less than 'span' before 'at', and the address before that change
  function automatic bit addr_moved(input realtime at, input realtime span);
    realtime change;
    change = last_change(ADDR, at);
    return change < at && at - change < span;
  endfunction

  function automatic logic [AW-1:0] old_addr(input realtime at);
    return (changed[ADDR] == at) ? addr_older : addr_before;
  endfunction

  // Damage is written one step after the event, after the model's own write at the
  // edge and after every pin has taken its new value. 'with_current' adds the address
  // on the pins at that time.
  task automatic damage(input string what, input logic [AW-1:0] first, input bit with_second,
                        input logic [AW-1:0] second, input bit with_current);
    if ($realtime == last_damage) return;
    last_damage = $realtime;
    window_watch_pkg::violations++;
    fork
      begin
        logic [AW-1:0] words [$];
        string list;
        #(STEP);
        words = {first};
        if (with_second) words.push_back(second);
        if (with_current) words.push_back(a_addr);
        list = "";
        foreach (words[i]) begin
          if ($isunknown(words[i])) continue;
          if (i > 0 && words[i] === words[0]) continue;
          if (i > 1 && words[i] === words[1]) continue;
          i_SRAM_1P_behavioral_bm_bist.memory[words[i]] = DW'(DAMAGED);
          window_watch_pkg::damaged_words++;
          list = {list, $sformatf(" %0d", words[i])};
        end
        $display("%0.3f ns: %s: %s, words damaged:%s", $realtime, scope, what, list);
      end
    join_none
  endtask

  // an edge, real or possible, at 'at': setup of every pin, with A_MEN 1 at the edge or in its window
  task automatic edge_check(input realtime at, input string kind);
    realtime change;
    bit active;
    active = men_at(at) !== 1'b0 || (last_change(MEN, at) < at && at - last_change(MEN, at) < MEN_SETUP);
    if (!active) return;
    for (int pin = 0; pin < GATE; pin++) begin
      change = last_change(pin, at);
      if (change < at && at - change < SETUP[pin]) begin
        damage($sformatf("%s changed %0.3f ns before %s at %0.3f ns", PIN_NAME[pin], at - change, kind, at),
               addr_at(at), addr_moved(at, WIDEST_SETUP), old_addr(at), 1'b0);
        return;
      end
    end
    if (kind != "A_CLK") begin
      damage($sformatf("%s at %0.3f ns with A_MEN 1", kind, at), addr_at(at), addr_moved(at, WIDEST_SETUP),
             old_addr(at), 1'b0);
    end
  endtask

  // hold after the last A_CLK edge, and the gate's hold after the last clk edge
  task automatic hold_check(input int pin);
    if (pin != GATE && $realtime != macro_edge && $realtime - macro_edge < HOLD[pin] && macro_edge_active) begin
      damage($sformatf("%s changed %0.3f ns after the A_CLK edge at %0.3f ns", PIN_NAME[pin], $realtime - macro_edge,
                       macro_edge), macro_edge_addr, 1'b0, '0, 1'b1);
    end
    if (pin == GATE && $realtime != clk_edge && $realtime - clk_edge < GATE_HOLD) begin
      if (men_at(clk_edge) !== 1'b0) begin
        damage($sformatf("gate enable changed %0.3f ns after the clk edge at %0.3f ns, a possible short A_CLK pulse",
                         $realtime - clk_edge, clk_edge), addr_at(clk_edge), 1'b0, '0, 1'b1);
      end
    end
  endtask

  always @(a_men) begin
    note_change(MEN);
    men_seen = a_men;
    hold_check(MEN);
  end

  always @(a_wen) begin
    note_change(WEN);
    wen_seen = a_wen;
    hold_check(WEN);
  end

  always @(a_ren) begin
    note_change(REN);
    hold_check(REN);
  end

  always @(a_addr) begin
    note_change(ADDR);
    addr_seen = a_addr;
    hold_check(ADDR);
  end

  always @(a_din) begin
    note_change(DIN);
    hold_check(DIN);
  end

  always @(gate_enable) begin
    note_change(GATE);
    if (is_target) begin
      window_watch_pkg::gate_enable = gate_enable;
      if (gate_enable === 1'b1) window_watch_pkg::gate_rise = $realtime;
    end
    hold_check(GATE);
  end

  always @(a_men) begin
    if (is_target) window_watch_pkg::men = a_men;
  end

  always @(posedge a_clk) begin
    macro_edge = $realtime;
    macro_edge_active = men_at($realtime) !== 1'b0;
    macro_edge_addr = addr_at($realtime);
    edge_check($realtime, "A_CLK");
    if (is_target && men_at($realtime) === 1'b1 && wen_at($realtime) === 1'b1) begin
      window_watch_pkg::write_edge = $realtime;
      window_watch_pkg::write_addr = int'(addr_at($realtime));
    end
  end

  // the request registers' load, seen once the edge's step has settled
  always @(posedge a_clk) begin
    realtime at;
    at = $realtime;
    #(STEP);
    if (is_target && a_men === 1'b1 && a_wen === 1'b1) begin
      window_watch_pkg::load_edge = at;
      window_watch_pkg::load_addr = int'(a_addr);
    end
  end

  always @(negedge a_clk) begin
    if ($realtime - macro_edge < CLK_HIGH_MIN && macro_edge_active) begin
      damage($sformatf("A_CLK high for %0.3f ns only", $realtime - macro_edge), macro_edge_addr, 1'b0, '0, 1'b0);
    end
  end

  // a gate enable that changed inside the gate's setup window can pass a runt to A_CLK
  always @(posedge clk) begin
    realtime change;
    clk_edge = $realtime;
    change = last_change(GATE, $realtime);
    if (change < $realtime && $realtime - change < GATE_SETUP) begin
      edge_check($realtime, $sformatf("a possible runt (gate enable changed %0.3f ns before the clk edge)",
                                      $realtime - change));
    end
  end

endmodule

// Setup and hold of the node's held response against the clk edge at which it loads,
// the edge that ends the cycle of resp_valid. A change inside the window damages the
// held response: its data reads DEAD_DEAD and a refusal that changed is inverted.
module held_window_watch #(
  // sg13g2_sdfrbpq_1, D against CLK, largest values of the slow_1p08V_125C tables
  parameter realtime SETUP = 0.7817,
  parameter realtime HOLD = 0.1476
) (
  input logic        clk,
  input logic        request,
  input logic        resp_valid,
  input logic        resp_refused,
  input logic [31:0] resp_rdata
);

  localparam realtime STEP = 0.001;

  string scope;
  bit is_target;
  realtime changed = -1.0e9;
  realtime changed_before = -1.0e9;
  realtime load_edge = -1.0e9;
  logic loads;

  initial begin
    scope = $sformatf("%m");
    #0;
    is_target = window_watch_pkg::contains(scope, window_watch_pkg::held_part) &&
                (window_watch_pkg::held_part.len() > 0 || !window_watch_pkg::contains(scope, "u_chan"));
  end

  always @(window_watch_pkg::held_part) begin
    is_target = window_watch_pkg::contains(scope, window_watch_pkg::held_part) &&
                (window_watch_pkg::held_part.len() > 0 || !window_watch_pkg::contains(scope, "u_chan"));
  end

  bit refused_moved;
  logic refused_seen;
  logic refused_damaged;

  task automatic damage(input string what);
    window_watch_pkg::held_damages++;
    fork
      begin
        #(STEP);
        refused_damaged = ring_core_side.held_refused ^ refused_moved;
        force ring_core_side.held_rdata = 32'hDEAD_DEAD;
        force ring_core_side.held_refused = refused_damaged;
        #(STEP);
        release ring_core_side.held_rdata;
        release ring_core_side.held_refused;
        $display("%0.3f ns: %s: %s, held response damaged", $realtime, scope, what);
      end
    join_none
  endtask

  always @(resp_refused or resp_rdata) begin
    refused_moved = resp_refused !== refused_seen;
    refused_seen = resp_refused;
    if (changed != $realtime) begin
      changed_before = changed;
      changed = $realtime;
    end
    if ($realtime != load_edge && $realtime - load_edge < HOLD) begin
      damage($sformatf("response changed %0.3f ns after the held response loaded at %0.3f ns", $realtime - load_edge,
                       load_edge));
    end
  end

  always @(posedge request) begin
    if (is_target) window_watch_pkg::request_rise = $realtime;
  end

  always @(posedge clk) begin
    realtime at;
    realtime change;
    at = $realtime;
    loads = resp_valid;
    #(STEP);
    if (loads === 1'b1) begin
      load_edge = at;
      if (is_target) window_watch_pkg::held_load = at;
      change = (changed == at) ? changed_before : changed;
      if (change < at && at - change < SETUP) begin
        damage($sformatf("response changed %0.3f ns before the held response loaded at %0.3f ns", at - change, at));
      end
    end
  end

endmodule
