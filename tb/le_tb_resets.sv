`timescale 1ps/1ps
// design signals that the resets reach by hierarchical reference; only the stand-in's build
// defines LE_DUT, and only a netlist build defines LE_DUT_PARAMETERS
`ifdef LE_DUT
`define LE_RESET_RX       dut.rx_rst
`define LE_RESET_TX       dut.tx_rst
`define LE_RESET_CORE     dut.core_rst
`define LE_RESET_SRAM_A   dut.sram_a_rst
`define LE_RESET_SRAM_B   dut.sram_b_rst
`define LE_RESET_REGS     dut.mgmt_rst
`define LE_REQUEST_RX     dut.rx_request
`define LE_REQUEST_TX     dut.tx_request
`define LE_REQUEST_CORE   dut.core_request
`define LE_REQUEST_SRAM_A dut.sram_a_request
`define LE_REQUEST_SRAM_B dut.sram_b_request
`define LE_REQUEST_REGS   dut.mgmt_stage
`define LE_MGMT_CLK       dut.mgmt_clk
`define LE_STUB_PROBES
`elsif LE_DUT_PARAMETERS
`else
`define LE_RESET_RX       dut.u_shell.u_link_rx.rx_rst
`define LE_RESET_TX       dut.u_shell.u_link_tx.tx_rst
`define LE_RESET_CORE     dut.u_shell.u_clocks.core_rst[0]
`define LE_RESET_SRAM_A   dut.u_shell.u_clocks.sram_port_rst[0]
`define LE_RESET_SRAM_B   dut.u_shell.u_clocks.sram_port_rst[1]
`define LE_RESET_REGS     dut.u_shell.u_clocks.mgmt_rst
`define LE_REQUEST_RX     dut.u_shell.u_clocks.rx_request
`define LE_REQUEST_TX     dut.u_shell.u_clocks.tx_request
`define LE_REQUEST_CORE   dut.u_shell.u_clocks.core_request
`define LE_REQUEST_SRAM_A dut.u_shell.u_clocks.sram_a_request
`define LE_REQUEST_SRAM_B dut.u_shell.u_clocks.sram_b_request
`define LE_REQUEST_REGS   dut.u_shell.u_clocks.u_mgmt_rst.stage
`define LE_MGMT_CLK       dut.u_shell.mgmt_clk
`define LE_CORE_CLK       dut.core_clk
`define LE_ACCEPT         dut.u_shell.u_link_rx.u_fabric.u_framer.accept
`define LE_TX_FRAMER      dut.u_shell.u_link_tx.u_fabric.u_framer
`define LE_DESIGN_PROBES
`endif
module le_tb_resets;

  import le_tb_pkg::*;

  localparam int RX     = 0;
  localparam int TX     = 1;
  localparam int CORE   = 2;
  localparam int SRAM_A = 3;
  localparam int SRAM_B = 4;
  localparam int REGS   = 5;
  localparam int BOARD  = 6;

  // how an item starts: a CONTROL write at or after its time or once the host has sent so many
  // request frames, a forced request at its time, or a forced request at an event
  localparam int CONTROL    = 0;
  localparam int AT         = 1;
  localparam int ACK        = 2;
  localparam int ACCEPT     = 3;
  localparam int WRITE      = 4;
  localparam int SRAM_WRITE = 5;
  localparam int AFTER      = 6;
  localparam int FRAME      = 7;
  localparam int CONTROL_AT_FRAME = 8;
  localparam int WIDE       = 9;
  localparam int NOTE       = 10;
  localparam int PAUSE      = 11;

  localparam real REQUEST_PS = 320000.0;
  localparam real RETRAIN_LIMIT_PS = 400.0e6;
  // status[1] and status[2] cross a two-flop synchronizer on core_clk (u_status_sync, three
  // cycles of 13.3 ns), and the lock flag behind each is a cycle of its link clock and a two-flop
  // crossing on the other link clock (four cycles of 8.3 ns) from the reset, so 100 ns after a link
  // half's reset asserts, or the board reset pin falls, the half's status bit must be low
  localparam real STATUS_LAG_PS = 100000.0;

  string  plan = "";
  string  lane_plan = "";
  int     item_domain [$];
  int     item_mode [$];
  longint item_value [$];
  real    item_hold_ps [$];
  int     item_window [$];
  string  item_note [$];
  bit     item_reached [$];
  bit     item_joined [$];

  // the board reset pin, driven low by a board item; le_tb gates rst_n with it
  bit board_low;

  // when each domain's reset last asserted, -1 before the first
  real asserted_ps [BOARD+1];

  initial
    for (int d = 0; d <= BOARD; d++)
      asserted_ps[d] = -1.0;

  // a pause: lookups from pause_after on wait, from the moment that every earlier one is answered,
  // every request frame acknowledged and the link idle for pause_idle_ps, for pause_length_ps, with
  // the host's forwarded clock stopped throughout if pause_stop is set; pause_ps is its start
  int  pause_after = -1;
  real pause_idle_ps;
  real pause_length_ps;
  bit  pause_stop;
  real pause_ps = -1.0;

  // windows, written to windows.txt
  string window_kind [$];
  real   window_start_ps [$];
  real   window_end_ps [$];
  bit    window_retrain [$];
  bit    window_open [$];
  int    window_retrains [$];

  function automatic string domain_name(input int domain);
    case (domain)
      RX: return "rx";
      TX: return "tx";
      CORE: return "core";
      SRAM_A: return "sram_a";
      SRAM_B: return "sram_b";
      REGS: return "regs";
      BOARD: return "board";
      default: return "lanes";
    endcase
  endfunction

  function automatic int domain_of(input string name);
    for (int d = RX; d <= BOARD; d++)
      if (name == domain_name(d))
        return d;
    return -1;
  endfunction

  // decimal digits of text from first to last, -1 if there are none or another character
  function automatic longint number(input string text, input int first, input int last);
    longint value;
    if (first > last)
      return -1;
    value = 0;
    for (int i = first; i <= last; i++) begin
      if (text[i] < "0" || text[i] > "9")
        return -1;
      value = value * 10 + longint'(text[i]) - 48;
    end
    return value;
  endfunction

  function automatic int find(input string text, input logic [7:0] character);
    for (int i = 0; i < text.len(); i++)
      if (text[i] == character)
        return i;
    return -1;
  endfunction

  // the kind of a note<kind><k> item; base is an acknowledgement that moves the window's base, and
  // ack one that leaves it there (a nak alone, or a number already acknowledged)
  function automatic string note_kind(input string when);
    string kind;
    for (int i = 0; i < 5; i++) begin
      kind = i == 0 ? "accept" : i == 1 ? "base" : i == 2 ? "tags" : i == 3 ? "ack" : "nak";
      if (when.len() > 4 + kind.len() && when.substr(0, 3 + kind.len()) == {"note", kind})
        return kind;
    end
    return "";
  endfunction

  // domain@when[/hold_ns]: when is ns or f<k> (CONTROL write), t<ns>, frame<k>, ack<k>, accept<k>,
  // write<k>, sramwrite<k>, wide<k>, note<kind><k>, end, or pause<ns> (a CONTROL write, or for
  // board the pin, that long after the pause starts); two domains joined by + share one CONTROL write
  function automatic bit parse_item(input string item);
    int at;
    int slash;
    int last;
    int plus;
    string when;
    string kind;
    int domain;
    int joined;
    int mode;
    longint value;
    at = find(item, "@");
    slash = find(item, "/");
    plus = find(item, "+");
    if (at < 1)
      return 0;
    joined = -1;
    if (plus > 0 && plus < at) begin
      domain = domain_of(item.substr(0, plus - 1));
      joined = domain_of(item.substr(plus + 1, at - 1));
      if (joined < 0 || joined > SRAM_B || domain > SRAM_B || joined == domain)
        return 0;
    end else
      domain = domain_of(item.substr(0, at - 1));
    last = slash > at ? slash - 1 : item.len() - 1;
    if (domain < 0 || last <= at)
      return 0;
    when = item.substr(at + 1, last);
    mode = CONTROL;
    value = number(when, 0, when.len() - 1);
    kind = note_kind(when);
    if (when.len() > 5 && when.substr(0, 4) == "pause") begin
      mode = PAUSE;
      value = number(when, 5, when.len() - 1);
      if (value < 0)
        return 0;
    end else if (kind != "") begin
      mode = NOTE;
      value = number(when, 4 + kind.len(), when.len() - 1);
      if (value < 0 || domain != TX)
        return 0;
    end else if (value < 0) begin
      for (int m = AT; m <= WIDE; m++) begin
        string prefix;
        prefix = m == AT ? "t" : m == ACK ? "ack" : m == ACCEPT ? "accept" : m == WRITE ? "write"
               : m == SRAM_WRITE ? "sramwrite" : m == AFTER ? "end" : m == FRAME ? "frame"
               : m == WIDE ? "wide" : "f";
        if (when.len() > prefix.len() && when.substr(0, prefix.len() - 1) == prefix && mode == CONTROL
            || prefix == "end" && when == "end") begin
          mode = m;
          value = m == AFTER ? (when == "end" ? 0 : -1) : number(when, prefix.len(), when.len() - 1);
        end
      end
      if (mode == CONTROL || value < 0)
        return 0;
    end
    if (mode == AFTER && item_domain.size() == 0)
      return 0;
    // the board reset pin has no CONTROL bit, and joined domains share a CONTROL write
    if (domain == BOARD && (mode == CONTROL || mode == CONTROL_AT_FRAME)
        || joined >= 0 && mode != CONTROL && mode != CONTROL_AT_FRAME && mode != PAUSE)
      return 0;
    for (int d = 0; d < (joined >= 0 ? 2 : 1); d++) begin
      item_domain.push_back(d == 0 ? domain : joined);
      item_mode.push_back(mode);
      item_value.push_back(value);
      item_hold_ps.push_back(slash > at ? real'(number(item, slash + 1, item.len() - 1)) * 1000.0 : 0.0);
      item_window.push_back(-1);
      item_note.push_back(kind);
      item_reached.push_back(0);
      item_joined.push_back(d == 1);
    end
    return slash < 0 || item_hold_ps[$] > 0.0;
  endfunction

  // lane@from_ns/length_ns:garbage or :stuck, where lane is a number or all
  task automatic parse_lane_fault(input string item, input int lanes, output bit ok);
    int at;
    int slash;
    int colon;
    longint lane;
    longint from_ns;
    longint length_ns;
    logic [23:0] mask;
    string kind;
    at = find(item, "@");
    slash = find(item, "/");
    colon = find(item, ":");
    if (at < 1 || slash < at || colon < slash) begin
      ok = 0;
      return;
    end
    lane = item.substr(0, at - 1) == "all" ? longint'(lanes) : number(item, 0, at - 1);
    from_ns = number(item, at + 1, slash - 1);
    length_ns = number(item, slash + 1, colon - 1);
    kind = item.substr(colon + 1, item.len() - 1);
    if (lane < 0 || lane > longint'(lanes) || from_ns < 0 || length_ns <= 0 || kind != "garbage" && kind != "stuck") begin
      ok = 0;
      return;
    end
    mask = lane == longint'(lanes) ? '1 : 24'(1) << lane;
    host.link.serdes.add_fault(mask, real'(from_ns) * 1000.0, real'(from_ns + length_ns) * 1000.0,
                               kind == "garbage");
    fork
      lane_window(real'(from_ns) * 1000.0, real'(from_ns + length_ns) * 1000.0);
    join_none
    ok = 1;
  endtask

  // the timed items of the plan, served by the SPI host between its transfers
  function automatic int timed_count();
    return item_domain.size();
  endfunction

  function automatic bit timed(input int k);
    return item_mode[k] == CONTROL || item_mode[k] == CONTROL_AT_FRAME || item_mode[k] == PAUSE && item_domain[k] != BOARD;
  endfunction

  // a timed item that waits for an event rather than a time
  function automatic bit at_frame(input int k);
    return item_mode[k] == CONTROL_AT_FRAME || item_mode[k] == PAUSE;
  endfunction

  // the item after k shares its CONTROL write
  function automatic bit joined_next(input int k);
    return k + 1 < item_domain.size() && item_joined[k + 1];
  endfunction

  // a timed item is due at its time, once the host has sent its number of request frames, or that
  // long after the pause started
  function automatic bit due(input int k);
    if (item_mode[k] == CONTROL_AT_FRAME)
      return host.link.sent_new >= int'(item_value[k]);
    if (item_mode[k] == PAUSE)
      return pause_ps >= 0.0 && pause_ps + real'(item_value[k]) * 1000.0 <= $realtime;
    return real'(item_value[k]) * 1000.0 <= $realtime;
  endfunction

  function automatic bit reset_level(input int domain);
`ifdef LE_RESET_RX
    case (domain)
      BOARD: return board_low || `LE_RESET_CORE;
      RX: return `LE_RESET_RX;
      TX: return `LE_RESET_TX;
      CORE: return `LE_RESET_CORE;
      SRAM_A: return `LE_RESET_SRAM_A;
      SRAM_B: return `LE_RESET_SRAM_B;
      REGS: return `LE_RESET_REGS;
      default: return 0;
    endcase
`else
    return domain == BOARD && board_low;
`endif
  endfunction

  // hold a domain's reset request, as the CONTROL register's request flop would
  task automatic hold_request(input int domain, input bit on);
    if (domain == BOARD) begin
      board_low = on;
      return;
    end
`ifdef LE_RESET_RX
    if (on)
      case (domain)
        RX: force `LE_REQUEST_RX = 1'b1;
        TX: force `LE_REQUEST_TX = 1'b1;
        CORE: force `LE_REQUEST_CORE = 1'b1;
        SRAM_A: force `LE_REQUEST_SRAM_A = 1'b1;
        SRAM_B: force `LE_REQUEST_SRAM_B = 1'b1;
        default: force `LE_REQUEST_REGS = 3'b111;
      endcase
    else
      case (domain)
        RX: release `LE_REQUEST_RX;
        TX: release `LE_REQUEST_TX;
        CORE: release `LE_REQUEST_CORE;
        SRAM_A: release `LE_REQUEST_SRAM_A;
        SRAM_B: release `LE_REQUEST_SRAM_B;
        default: release `LE_REQUEST_REGS;
      endcase
`else
    fail("resets", "this build has no reset probes");
`endif
  endtask

  task automatic start(input string reset_plan, input string lane_faults, input int lanes);
    string item;
    bit ok;
    plan = reset_plan;
    lane_plan = lane_faults;
    for (int k = 0; plan != "" && plan != "none"; k++) begin
      item = field_at(plan, 8'd44, k);
      if (item == "")
        break;
      if (!parse_item(item))
        fail("resets", {"reset plan item not understood: ", item});
    end
    for (int k = 0; lane_plan != "" && lane_plan != "none"; k++) begin
      item = field_at(lane_plan, 8'd44, k);
      if (item == "")
        break;
      parse_lane_fault(item, lanes, ok);
      if (!ok)
        fail("resets", {"lane fault not understood: ", item});
    end
    for (int k = 0; k < item_domain.size(); k++)
      if (!timed(k))
        fork
          automatic int index = k;
          serve_forced(index);
        join_none
    fork
      watch_bursts();
      watch_status(RX);
      watch_status(TX);
    join_none
  endtask

  function automatic int open_window(input string kind);
    window_kind.push_back(kind);
    window_start_ps.push_back($realtime);
    window_end_ps.push_back(-1.0);
    window_retrain.push_back(0);
    window_open.push_back(1);
    window_retrains.push_back(host.link.tx_retrains);
    host.link.open_windows++;
    $display("%0t ps window %0d opens: %s", $realtime, window_kind.size() - 1, kind);
    return window_kind.size() - 1;
  endfunction

  task automatic wait_level(input int domain, input bit level, input real limit_ps, output bit seen);
    real give_up_ps;
    give_up_ps = $realtime + limit_ps;
    while (reset_level(domain) != level && $realtime < give_up_ps)
      #100;
    seen = reset_level(domain) == level;
  endtask

  // a retrain stops data frames both ways; the window ends with the first frame the host receives
  // after it, and the retrain once the host sends frames again as well
  task automatic close_window(input int w, input bit want_retrain, input int retrains_before, input string what);
    real give_up_ps;
    real end_ps;
    end_ps = $realtime;
    if (want_retrain) begin
      give_up_ps = $realtime + RETRAIN_LIMIT_PS;
      while (host.link.tx_retrains == retrains_before && $realtime < give_up_ps)
        #1000;
      if (host.link.tx_retrains == retrains_before)
        fail("resets", $sformatf("no retrain within %0.0f us of %s", RETRAIN_LIMIT_PS / 1.0e6, what));
      else begin
        while (!host.link.rx_frames && $realtime < give_up_ps)
          #100;
        end_ps = $realtime;
        while (!(host.link.tx_frames && host.link.rx_frames && !host.link.tx_retrain) && $realtime < give_up_ps)
          #1000;
      end
    end
    window_retrain[w] = host.link.tx_retrains != retrains_before;
    window_end_ps[w] = end_ps;
    window_open[w] = 0;
    host.link.open_windows--;
    if (window_retrain[w])
      $display("%0t ps window %0d closes after a retrain", $realtime, w);
    else
      $display("%0t ps window %0d closes", $realtime, w);
  endtask

  function automatic bit link_domain(input int domain);
    return domain == RX || domain == TX || domain == CORE || domain == BOARD;
  endfunction

  // from the synchronizer's assertion: the window, an optional hold, the release and any retrain
  task automatic follow(input int k, input int retrains_before, input bit hold_here);
    int domain;
    int w;
    bit seen;
    domain = item_domain[k];
    wait_level(domain, 1, 10.0e6, seen);
    if (!seen) begin
      fail("resets", $sformatf("the %s reset never asserted", domain_name(domain)));
      return;
    end
    w = open_window(domain_name(domain));
    item_window[k] = w;
    if (link_domain(domain))
      host.stop_offers();
    asserted_ps[domain] = $realtime;
    if (hold_here && item_hold_ps[k] > 0.0) begin
      hold_request(domain, 1);
      #(item_hold_ps[k]);
      hold_request(domain, 0);
    end
    wait_level(domain, 0, 20.0e6, seen);
    if (!seen)
      fail("resets", $sformatf("the %s reset did not release", domain_name(domain)));
    $display("%0t ps %s reset released", $realtime, domain_name(domain));
    if (domain == SRAM_A || domain == SRAM_B)
      fork
        automatic bit b_side = domain == SRAM_B;
        first_access(b_side);
      join_none
    check_case(k);
    close_window(w, domain == RX || domain == TX || domain == CORE || domain == BOARD, retrains_before,
                 {"the ", domain_name(domain), " reset"});
  endtask

  // called by the SPI host before its CONTROL write for item k
  task automatic arm(input int k);
    int retrains_before;
    retrains_before = host.link.tx_retrains;
    fork
      automatic int item = k;
      automatic int retrains = retrains_before;
      follow(item, retrains, 1);
    join_none
  endtask

  // a forced request, held from its start
  task automatic pulse(input int k);
    int retrains_before;
    retrains_before = host.link.tx_retrains;
    $display("%0t ps %s reset forced (item %0d)", $realtime, domain_name(item_domain[k]), k);
    hold_request(item_domain[k], 1);
    fork
      automatic int item = k;
      automatic int retrains = retrains_before;
      follow(item, retrains, 0);
    join_none
    #(item_hold_ps[k] > 0.0 ? item_hold_ps[k] : REQUEST_PS);
    hold_request(item_domain[k], 0);
    // confirmed here and not in a forked process, because a fork in these tasks made Verilator
    // 5.046 serve the items of a two-item plan under each other's numbers
`ifdef LE_DESIGN_PROBES
    if (item_mode[k] == NOTE)
      confirm_note(k);
`endif
  endtask

  // a register port reset, served by the SPI host between commands; returns at the release
  task automatic reset_regs(input int k);
    pulse(k);
    while (item_window[k] < 0 || window_open[item_window[k]])
      #1000;
  endtask

`ifdef LE_DESIGN_PROBES
  le_link_pkg::note_t taken_note;
`endif

  task automatic wait_event(input int k);
    int mode;
    longint count;
    mode = item_mode[k];
    count = 0;
    case (mode)
      AT: if (real'(item_value[k]) * 1000.0 > $realtime)
        #(real'(item_value[k]) * 1000.0 - $realtime);
      ACK: while (host.link.base <= int'(item_value[k]))
        #100;
      FRAME: while (host.link.sent_new < int'(item_value[k]))
        #100;
      AFTER: while (item_window[k - 1] < 0 || window_open[item_window[k - 1]])
        #1000;
      PAUSE: begin
        while (pause_ps < 0.0)
          #1000;
        if (pause_ps + real'(item_value[k]) * 1000.0 > $realtime)
          #(pause_ps + real'(item_value[k]) * 1000.0 - $realtime);
      end
`ifdef LE_DESIGN_PROBES
      ACCEPT: while (count <= item_value[k]) begin
        @(posedge `LE_ACCEPT);
        count++;
      end
      WRITE: while (count <= item_value[k]) begin
        @(posedge `LE_CORE_CLK);
        #1;
        if (bucket_write())
          count++;
      end
      SRAM_WRITE: while (count <= item_value[k]) begin
        @(posedge `LE_CORE_CLK);
        #1;
        if (sram_write(item_domain[k] == SRAM_B))
          count++;
      end
      WIDE: begin
        while (host.link.sent_new < int'(item_value[k]))
          #100;
        do begin
          @(posedge `LE_CORE_CLK);
          #1;
        end while (fetched_lookups() < 3);
        $display("%0t ps fetch cycle with %0d lookups", $realtime, fetched_lookups());
      end
      NOTE: begin
        while (host.link.sent_new < int'(item_value[k]))
          #100;
        do
          @(negedge `LE_TX_FRAMER.clk);
        while (!taking(item_note[k]));
        taken_note = `LE_TX_FRAMER.note;
        $display("%0t ps the transmit framer takes the %s note, number %0d", $realtime, item_note[k], taken_note.seq);
      end
`endif
      default: begin
        fail("resets", $sformatf("reset item %0d waits for an event this build cannot see", k));
        wait (0);
      end
    endcase
  endtask

`ifdef LE_DESIGN_PROBES
  // a write token that carries an SRAM write, in its fetch cycle
  function automatic bit bucket_write();
    for (int b = 0; b < 16; b++)
      if (dut.u_core.fetch[b] && dut.u_core.fetch_meta0[b].kind == le_pkg::Q_WRITE && dut.u_core.write_sram)
        return 1;
    return 0;
  endfunction

  function automatic bit lookup_kind(input logic [1:0] kind);
    return kind == le_pkg::Q_LOOKUP || kind == le_pkg::Q_BAD;
  endfunction

  // lookups of this fetch cycle, which reach the route together
  function automatic int fetched_lookups();
    int lookups;
    lookups = 0;
    for (int b = 0; b < 16; b++)
      if (dut.u_core.fetch[b]) begin
        lookups += int'(lookup_kind(dut.u_core.fetch_meta0[b].kind));
        lookups += int'(dut.u_core.fetch_pair[b] && lookup_kind(dut.u_core.fetch_meta1[b].kind));
      end
    return lookups;
  endfunction

  // a note of the item's kind offered to the transmit framer and taken at the coming edge
  function automatic bit taking(input string kind);
    le_link_pkg::note_t note;
    logic [7:0] distance;
    note = `LE_TX_FRAMER.note;
    distance = note.seq - `LE_TX_FRAMER.base;
    if (!`LE_TX_FRAMER.note_pop)
      return 0;
    if (kind == "tags")
      return note.kind == le_link_pkg::NOTE_TAGS;
    if (kind == "accept")
      return note.kind == le_link_pkg::NOTE_ACCEPT;
    if (kind == "nak")
      return note.kind == le_link_pkg::NOTE_NAK;
    if (kind == "base")
      return note.kind == le_link_pkg::NOTE_ACK && distance < `LE_TX_FRAMER.outstanding;
    return note.kind == le_link_pkg::NOTE_ACK && distance >= `LE_TX_FRAMER.outstanding;
  endfunction

  // The request is forced at the falling edge of tx_clk, and the transmit reset stops the clock's
  // divider, so the framer takes the note at the first edge after the release, and its reset copy
  // must rise at that same edge.
  task automatic confirm_note(input int k);
    @(posedge `LE_TX_FRAMER.clk);
    #1;
    item_reached[k] = `LE_TX_FRAMER.rst && `LE_TX_FRAMER.note_q_valid && `LE_TX_FRAMER.note_q == taken_note;
  endtask

  function automatic bit sram_write(input bit b_side);
    logic [1:0] push;
    le_pkg::sram_req_t [1:0] request;
    push = b_side ? dut.u_shell.u_sram_b.req_push : dut.u_shell.u_sram_a.req_push;
    request = b_side ? dut.u_shell.u_sram_b.req : dut.u_shell.u_sram_a.req;
    return push[0] && request[0].kind == le_pkg::SR_WRITE || push[1] && request[1].kind == le_pkg::SR_WRITE;
  endfunction
`endif

  task automatic serve_forced(input int k);
    int outstanding;
    wait_event(k);
    if (item_mode[k] == ACK) begin
      outstanding = 0;
      for (int t = 0; t < TAGS; t++)
        if (host.tag_busy[t] && host.tag_frame[t] == int'(item_value[k]))
          outstanding++;
      if (outstanding == 0)
        fail("resets", $sformatf("case not reached: every request of frame %0d was answered before its ack came",
                                 item_value[k]));
    end
    pulse(k);
  endtask

  // the first access at the pins after an SRAM port's reset, in sram_clk cycles from the release
  task automatic first_access(input bit b_side);
    int accesses;
    real released_ps;
    released_ps = $realtime;
    accesses = b_side ? sram_b.reads + sram_b.writes : sram_a.reads + sram_a.writes;
    while ((b_side ? sram_b.reads + sram_b.writes : sram_a.reads + sram_a.writes) == accesses
           && $realtime < released_ps + 20.0e6)
      #100;
    $display("%0t ps first access of SRAM %s after its reset, %0.1f sram_clk cycles after the release", $realtime,
             b_side ? "B" : "A", ($realtime - released_ps) / 8333.3);
  endtask

  // a reset at a frame's acceptance must come before its acknowledgement reaches the host
  task automatic check_case(input int k);
    if (item_mode[k] == ACCEPT && host.link.base > int'(item_value[k]))
      fail("resets", $sformatf("case not reached: frame %0d was acknowledged to the host before the reset",
                               item_value[k]));
    if (item_mode[k] == NOTE && !item_reached[k])
      fail("resets", $sformatf("case not reached: the framer's reset did not start on the edge that took the %s note",
                               item_note[k]));
  endtask

  // pause: after/idle_ns/length_ns, with /stop to stop the host's forwarded clock during it
  task automatic start_pause(input string text);
    longint after;
    longint idle_ns;
    longint length_ns;
    string part [3];
    string stop;
    if (text == "" || text == "none")
      return;
    for (int i = 0; i < 3; i++)
      part[i] = field_at(text, 8'd47, i);
    after = number(part[0], 0, part[0].len() - 1);
    idle_ns = number(part[1], 0, part[1].len() - 1);
    length_ns = number(part[2], 0, part[2].len() - 1);
    stop = field_at(text, 8'd47, 3);
    if (after < 1 || idle_ns < 0 || length_ns < 1 || stop != "" && stop != "stop" || field_at(text, 8'd47, 4) != "") begin
      fail("resets", {"pause not understood: ", text});
      return;
    end
    pause_after = int'(after);
    pause_idle_ps = real'(idle_ns) * 1000.0;
    pause_length_ps = real'(length_ns) * 1000.0;
    pause_stop = stop == "stop";
    host.pause_after = pause_after;
    host.pause_hold = 1;
    fork
      run_pause();
    join_none
  endtask

  task automatic run_pause();
    int w;
    int retrains_before;
    while (!(host.next_index >= pause_after && host.pending_index.size() == 0 && host.outstanding == 0
             && host.link.base == host.link.next_new && !host.link.gap_open() && host.link.tx_frames
             && host.link.rx_frames))
      #1000;
    $display("%0t ps lookups 0 to %0d answered and acknowledged, the link idles", $realtime, pause_after - 1);
    #(pause_idle_ps);
    pause_ps = $realtime;
    if (pause_stop) begin
      retrains_before = host.link.tx_retrains;
      w = open_window("stop");
      host.link.stop_clock();
      $display("%0t ps the host stops its forwarded clock for %0.0f ns", $realtime, pause_length_ps / 1000.0);
      #(pause_length_ps);
      host.link.restart_clock();
      $display("%0t ps the host's forwarded clock runs again", $realtime);
      close_window(w, 1, retrains_before, "the stopped request clock");
    end else begin
      $display("%0t ps pause of %0.0f ns", $realtime, pause_length_ps / 1000.0);
      #(pause_length_ps);
    end
    host.pause_hold = 0;
  endtask

  // the lock status pins against the link halves' resets
  int status_samples [2];

  function automatic bit half_in_reset(input int half);
    return board_low || reset_level(half);
  endfunction

  task automatic watch_status(input int half);
    real since;
    bit reported;
    string name;
    name = half == RX ? "receive" : "transmit";
    forever begin
      while (!half_in_reset(half))
        #2000;
      since = $realtime;
      reported = 0;
      while (half_in_reset(half)) begin
        if ($realtime - since >= STATUS_LAG_PS && le_tb.rst_n) begin
          status_samples[half]++;
          if (le_tb.status[half + 1] === 1'b1 && !reported) begin
            fail("resets", $sformatf("status[%0d] (%s link locked) is high %0.0f ns after the %s link half entered reset",
                                     half + 1, name, ($realtime - since) / 1000.0, name));
            reported = 1;
          end
        end
        #1000;
      end
    end
  endtask

  // a STATUS read made while item k's link reset is held: started at start_ps, value read
  task automatic check_status_read(input int k, input real start_ps, input logic [31:0] value);
    int domain;
    string name;
    domain = item_domain[k];
    name = domain == RX ? "receive" : "transmit";
    if (!(domain == RX || domain == TX) || item_hold_ps[k] <= 0.0)
      return;
    if (asserted_ps[domain] < 0.0 || start_ps - asserted_ps[domain] < 2.0 * STATUS_LAG_PS
        || !reset_level(domain)) begin
      fail("resets", $sformatf("case not reached: the STATUS read did not fall inside the held %s reset",
                               domain_name(domain)));
      return;
    end
    $display("%0t ps STATUS reads %h inside the %s reset", $realtime, value, domain_name(domain));
    if (value[domain + 1])
      fail("resets", $sformatf("STATUS bit %0d (%s locked) reads 1 while the %s link half is in reset (STATUS %h)",
                               domain + 1, name, name, value));
  endtask

  task automatic lane_window(input real from_ps, input real to_ps);
    int w;
    int retrains_before;
    if (from_ps > $realtime)
      #(from_ps - $realtime);
    retrains_before = host.link.tx_retrains;
    w = open_window("lanes");
    if (to_ps > $realtime)
      #(to_ps - $realtime);
    close_window(w, 1, retrains_before, "a lane fault");
  endtask

  // a run of CRC errors at the burst limit opens a window in either direction
  int reply_windows;

  task automatic watch_bursts();
    int request_seen;
    int reply_seen;
    fork
      watch_burst_retrains();
    join_none
    forever begin
      #1000;
      if (host.link.request_bursts != request_seen)
        burst_window("crc_request");
      if (host.link.reply_bursts != reply_seen) begin
        reply_windows++;
        burst_window("crc_reply");
      end
      request_seen = host.link.request_bursts;
      reply_seen = host.link.reply_bursts;
    end
  endtask

  // A retrain by the host's burst rule beyond the reply bursts listed, as where the bad frames
  // after a burst's retrain form a burst of their own, opens a window at the frame that completes
  // the count. It is taken at once, because the host's direction can stop framing within the
  // same nanosecond.
  task automatic watch_burst_retrains();
    forever begin
      @(host.link.burst_retrains);
      if (host.link.burst_retrains > reply_windows) begin
        reply_windows++;
        burst_window("crc_reply");
      end
    end
  endtask

  task automatic burst_window(input string kind);
    fork
      automatic string name = kind;
      automatic int retrains = host.link.tx_retrains;
      crc_window(name, retrains);
    join_none
  endtask

  task automatic crc_window(input string kind, input int retrains_before);
    int w;
    w = open_window(kind);
    close_window(w, 1, retrains_before, {"a ", kind, " burst"});
  endtask

`ifdef LE_DESIGN_PROBES
  // writes that each SRAM port returned with the error flag, whether made at the pins or not
  int error_writes [2];

  always @(posedge dut.u_shell.sram_clk) begin
    if (dut.u_shell.u_sram_a.stage_valid[6] && dut.u_shell.u_sram_a.returned.kind == le_pkg::SR_WRITE
        && dut.u_shell.u_sram_a.returned.error)
      error_writes[0]++;
    if (dut.u_shell.u_sram_b.stage_valid[6] && dut.u_shell.u_sram_b.returned.kind == le_pkg::SR_WRITE
        && dut.u_shell.u_sram_b.returned.error)
      error_writes[1]++;
  end
`endif

  // end of run: every item served, every window closed, windows.txt written
  task automatic finish(input string log_dir);
    int fd;
`ifdef LE_DESIGN_PROBES
    if (item_domain.size() != 0)
      $display("resets: writes returned with the error flag, SRAM A %0d, SRAM B %0d", error_writes[0], error_writes[1]);
`endif
    if (status_samples[RX] + status_samples[TX] > 0)
      $display("resets: lock status checked in %0d ns of receive and %0d ns of transmit reset", status_samples[RX],
               status_samples[TX]);
    if (pause_after >= 0 && pause_ps < 0.0)
      fail("resets", "the pause never started");
    for (int k = 0; k < item_domain.size(); k++)
      if (item_window[k] < 0)
        fail("resets", $sformatf("%s reset item %0d never happened", domain_name(item_domain[k]), k));
    fd = $fopen({log_dir, "/windows.txt"}, "w");
    if (fd == 0) begin
      fail("resets", {"cannot write ", log_dir, "/windows.txt"});
      return;
    end
    for (int w = 0; w < window_kind.size(); w++) begin
      if (window_open[w] && host.link.tx_retrains == window_retrains[w])
        fail("resets", $sformatf("window %0d (%s) still open at the end, no retrain seen", w, window_kind[w]));
      else if (window_open[w])
        fail("resets", $sformatf("window %0d (%s) still open at the end", w, window_kind[w]));
      $fdisplay(fd, "%s %0d %0d %0d", window_kind[w], longint'($floor(window_start_ps[w] / 1000.0)),
                longint'($ceil((window_open[w] ? $realtime : window_end_ps[w]) / 1000.0)), window_retrain[w]);
    end
    $fclose(fd);
  endtask

endmodule
