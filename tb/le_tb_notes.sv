`timescale 1ps/1ps
// the framer is reached by hierarchical reference, so the stand-in and netlist builds leave the
// checks out
module le_tb_notes;

  import le_tb_pkg::*;

  int taken [4];
  int held;
  int checked;

`ifdef LE_DESIGN_PROBES
  // notes taken by the transmit framer and not yet checked, with the cycles out of reset since
  // (a queue of vectors, as Icarus takes no queue of structures)
  logic [le_link_pkg::NOTE_W-1:0] pending_note [$];
  bit                 pending_moves [$];
  bit                 pending_held [$];
  bit                 pending_fresh [$];
  int                 pending_cycles [$];

  function automatic string kind_name(input logic [1:0] kind);
    case (kind)
      le_link_pkg::NOTE_ACK: return "ACK";
      le_link_pkg::NOTE_TAGS: return "TAGS";
      le_link_pkg::NOTE_ACCEPT: return "ACCEPT";
      default: return "NAK";
    endcase
  endfunction

  task automatic applied(input bit condition, input le_link_pkg::note_t note, input string what);
    checked++;
    if (!condition)
      fail("notes", $sformatf("%s note %0d taken by the transmit framer: %s", kind_name(note.kind), note.seq, what));
  endtask

  // Steps are the cycles out of reset since the note was taken, because a note waits through
  // the reset. The register is checked in the first such cycle, and every later step once, in
  // the cycle after it, so a transmit reset that starts at the step's edge does not hide it.
  task automatic check_step(input le_link_pkg::note_t note, input bit moves, input int cycles);
    le_link_pkg::note_t held_note;
    logic [1:0]         kind;
    logic [39:0]        tags;
    logic [3:0]         valid;
    held_note = `LE_TX_FRAMER.note_q;
    kind = note.kind;

    if (cycles == 0)
      applied(`LE_TX_FRAMER.note_q_valid && held_note == note, note, "not in the note register after the reset");

    if (cycles == 1 && kind == le_link_pkg::NOTE_ACK)
      applied(`LE_TX_FRAMER.ack_valid && `LE_TX_FRAMER.ack_following == note.seq + 8'd1, note,
              "not in the acknowledgement stage");
    if (cycles == 1 && (kind == le_link_pkg::NOTE_ACCEPT || kind == le_link_pkg::NOTE_NAK))
      applied(`LE_TX_FRAMER.ack_out == note.seq, note, $sformatf("ack field %0d", `LE_TX_FRAMER.ack_out));
    if (cycles == 1 && kind == le_link_pkg::NOTE_NAK)
      applied(`LE_TX_FRAMER.nak_out, note, "nak not set");

    if (cycles == 2 && kind == le_link_pkg::NOTE_ACK && moves)
      applied(`LE_TX_FRAMER.base == note.seq + 8'd1, note, $sformatf("base %0d", `LE_TX_FRAMER.base));
    tags = note.tags;
    valid = note.tag_valid;
    if (cycles == 2 && kind == le_link_pkg::NOTE_TAGS)
      for (int t = 0; t < le_link_pkg::TAGS_PER_NOTE; t++)
        if (valid[t])
          applied(`LE_TX_FRAMER.u_map.map_view[tags[10*t +: 10]], note,
                  $sformatf("tag %0d not set in the map", tags[10*t +: 10]));
  endtask

  always @(negedge `LE_TX_FRAMER.clk) begin
    le_link_pkg::note_t note;
    logic [7:0]         distance;

    // steps of the notes taken earlier
    for (int i = 0; i < pending_note.size(); i++) begin
      if (pending_fresh[i])
        check_step(pending_note[i], pending_moves[i], pending_cycles[i]);
      pending_fresh[i] = 1'b0;
      if (!`LE_TX_FRAMER.rst) begin
        if (pending_cycles[i] == 0)
          check_step(pending_note[i], pending_moves[i], 0);
        pending_cycles[i]++;
        pending_fresh[i] = pending_cycles[i] <= 2;
      end else if (pending_cycles[i] == 0 && !pending_held[i]) begin
        pending_held[i] = 1'b1;
        held++;
      end
    end
    while (pending_note.size() != 0 && pending_cycles[0] >= 2 && !pending_fresh[0]) begin
      void'(pending_note.pop_front());
      void'(pending_moves.pop_front());
      void'(pending_held.pop_front());
      void'(pending_fresh.pop_front());
      void'(pending_cycles.pop_front());
    end

    // a note taken at the coming edge
    if (`LE_TX_FRAMER.note_pop) begin
      note = `LE_TX_FRAMER.note;
      distance = note.seq - `LE_TX_FRAMER.base;
      pending_note.push_back(note);
      pending_moves.push_back(distance < `LE_TX_FRAMER.outstanding);
      pending_held.push_back(1'b0);
      pending_fresh.push_back(1'b0);
      pending_cycles.push_back(0);
      taken[note.kind]++;
    end
  end
`endif

  task automatic finish();
`ifdef LE_DESIGN_PROBES
    if (checked == 0)
      fail("notes", "no note of the transmit framer was checked");
    $display("notes: %0d ACK, %0d TAGS, %0d ACCEPT and %0d NAK taken, %0d held through a transmit reset, %0d checks",
             taken[0], taken[1], taken[2], taken[3], held, checked);
`endif
  endtask

endmodule
