#!/usr/bin/env python3
# usage: tb/unit/link/mutants.py [fault ...]
import concurrent.futures
import os
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
BUILD = pathlib.Path(os.environ.get("BUILD", ROOT / "build" / "link")).resolve() / "mutants"

# name: (file, text, replacement, testbench arguments); the arguments may start with the
# script to run in place of run.sh
FAULTS = {
    "sequence_ignored": (
        "rtl/shell/le_link_rx_framer.sv",
        "assign accept          = !rst && verdict_data && crc_good && epoch_live && in_sequence && !held && room_ok;",
        "assign accept          = !rst && verdict_data && crc_good && epoch_live && !held && room_ok;",
        []),
    "sequence_restarts_at_lock": (
        "rtl/shell/le_link_rx_framer.sv",
        "    if (accept) begin\n      expected <= expected + 1'b1;",
        "    if (!locked)\n      expected <= '0;\n    else if (accept) begin\n      expected <= expected + 1'b1;",
        []),
    "receive_never_naks": (
        "rtl/shell/le_link_rx_framer.sv",
        "      if (discard && !(crc_good && duplicate) && !nak_done) begin",
        "      if (1'b0) begin",
        []),
    # the earlier rule, a nak for the first discard after an accept even when it is a duplicate
    "duplicate_naks": (
        "rtl/shell/le_link_rx_framer.sv",
        "      if (discard && !(crc_good && duplicate) && !nak_done) begin",
        "      if (discard && !nak_done) begin",
        []),
    "duplicate_spends_nak": (
        "rtl/shell/le_link_rx_framer.sv",
        "      if (accept)\n        nak_done <= 1'b0;",
        "      if (accept)\n        nak_done <= 1'b0;\n      else if (discard && crc_good && duplicate)\n        nak_done <= 1'b1;",
        []),
    "duplicate_lag_short": (
        "rtl/shell/le_link_rx_framer.sv",
        "    lag           <= expected + ~header_seq;",
        "    lag           <= expected - header_seq;",
        []),
    "tags_before_ack": (
        "rtl/shell/le_link_rx_framer.sv",
        "      if (job_ack)\n        take_job_ack = 1'b1;\n      else if (|job_tags)\n        take_tags = 1'b1;",
        "      if (|job_tags)\n        take_tags = 1'b1;\n      else if (job_ack)\n        take_job_ack = 1'b1;",
        []),
    "delay_not_centred": (
        "rtl/shell/le_link_rx_delay.sv",
        "      delay_move[lane] <= !rst && (state == STEP || (place_step && centre[lane] != 0));",
        "      delay_move[lane] <= !rst && state == STEP;",
        []),
    "no_deskew": (
        "rtl/shell/le_link_rx_align.sv",
        "      delay_next[lane] = distance[1:0];",
        "      delay_next[lane] = 2'd0;",
        []),
    "transmit_ignores_nak": (
        "rtl/shell/le_link_tx_framer.sv",
        "assign nak_taken = ack_valid && ack_nak;",
        "assign nak_taken = 1'b0;",
        ["run_exchange.sh", "+repair=gap"]),
    "repair_not_oldest": (
        "rtl/shell/le_link_tx_framer.sv",
        "      repair_seq  <= resume_near ? repair_seq : base_next;",
        "      repair_seq  <= resume_near ? repair_seq : base_next + 1'b1;",
        ["run_exchange.sh", "+repair=gap"]),
    "repair_run_stops": (
        "rtl/shell/le_link_tx_framer.sv",
        "      repair_due  <= repair_left != 4'd1;",
        "      repair_due  <= 1'b0;",
        ["run_exchange.sh", "+repair=gap"]),
    "repair_run_short": (
        "rtl/shell/le_link_tx_framer.sv",
        "  assign run_left       = resume_near ? 5'(ack_gap) + 5'd1 - 5'(ack_resume[3:0]) : 5'(ack_gap) + 5'd1;",
        "  assign run_left       = resume_near ? 5'(ack_gap) + 5'd1 - 5'(ack_resume[3:0]) : 5'(ack_gap);",
        ["run_exchange.sh", "+repair=gap"]),
    "repair_cancelled_by_ack": (
        "rtl/shell/le_link_tx_framer.sv",
        "    end else if (!repair_live) begin",
        "    end else if (!repair_live || advance) begin",
        ["run_exchange.sh", "+repair=during"]),
    # the fault shows only when a rewind meets a frame start, which the testbench forces once per run
    "start_step_after_rewind": (
        "rtl/shell/le_link_tx_framer.sv",
        "      sent    <= sending && !(rewind || (advance && behind));",
        "      sent    <= sending;",
        []),
    # the exchange drops the unacknowledged frames, which the host lost during the noise
    "exchange_keeps_numbers": (
        "rtl/shell/le_link_tx_framer.sv",
        "      next_seq      <= exchange_q ? base : next_seq_next;",
        "      next_seq      <= next_seq_next;",
        []),
    "catch_up_misses_exchange": (
        "rtl/shell/le_link_tx_framer.sv",
        "      caught_up     <= exchange_q || (",
        "      caught_up     <= (",
        []),
    "catch_up_compared_stale": (
        "rtl/shell/le_link_tx_framer.sv",
        "  assign caught_at_send = send_seq + 8'(sent) == next_seq_next;",
        "  assign caught_at_send = send_seq + 8'(sent) == next_seq;",
        []),
    # without the hold the map's ready flag still shows the old base when the next note is taken
    "note_taken_before_base_shows": (
        "rtl/shell/le_link_tx_framer.sv",
        "map_ready && !note_ack && !ack_valid && !ack_held;",
        "map_ready && !note_ack && !ack_valid;",
        []),
    "no_timeout": (
        "rtl/shell/le_link_tx_framer.sv",
        "        timer <= timer + 1'b1;",
        "        timer <= timer;",
        []),
    "transmit_crc_seed": (
        "rtl/shell/le_link_tx_framer.sv",
        "localparam logic [31:0] CRC_INIT    = 32'hFFFF_FFFF;",
        "localparam logic [31:0] CRC_INIT    = 32'h0000_0000;",
        []),
    "framing_ends_mid_frame": (
        "rtl/shell/le_link_tx_framer.sv",
        "      framing_next = rx_locked || !last_word;",
        "      framing_next = rx_locked;",
        []),
    "flow_tags_misplaced": (
        "rtl/shell/le_link_rx_framer.sv",
        "        if (flow_image ? at_word[FLOW_AT / RX_WORD_W] : at_word[L2_AT / RX_WORD_W])",
        "        if (flow_image ? at_word[L2_AT / RX_WORD_W] : at_word[L2_AT / RX_WORD_W])",
        ["+flow"]),
    "receive_fifo_room_ignored": (
        "rtl/shell/le_link_rx_framer.sv",
        "    room_ok    <= rxq_room >= (RXQ_DEPTH_LOG2+1)'(RXQ_NEEDED + 1)",
        "    room_ok    <= 1'b1 || rxq_room >= (RXQ_DEPTH_LOG2+1)'(RXQ_NEEDED + 1)",
        ["+full", "+outstanding=400"]),
    # a note room margin near the queue's depth refuses frames that ordinary traffic sends
    "note_room_overstated": (
        "rtl/shell/le_link_rx_framer.sv",
        "note_room >= (NOTE_DEPTH_LOG2+1)'(NOTES_NEEDED + 2);",
        "note_room >= (NOTE_DEPTH_LOG2+1)'(NOTES_NEEDED + 118);",
        ["+ppm=50"]),
    "judged_a_cycle_late": (
        "rtl/shell/le_link_rx_delay.sv",
        "    judge_soon <= !rst && state == JUDGE && timer == 6'(JUDGE_AFTER - 3);",
        "    judge_soon <= !rst && state == JUDGE && timer == 6'(JUDGE_AFTER - 2);",
        []),
    "scan_step_longer": (
        "rtl/shell/le_link_rx_delay.sv",
        "  localparam int JUDGE_AFTER = 16 + 4 * TRAIN_CYCLES;",
        "  localparam int JUDGE_AFTER = 17 + 4 * TRAIN_CYCLES;",
        []),
    # a lock after two settled cycles takes delays from lane phases that moved just before
    "lock_settles_early": (
        "rtl/shell/le_link_rx_align.sv",
        "      locked <= settle == 3'd7;",
        "      locked <= settle == 3'd1;",
        []),
    # owed error replies always ahead of the queue's replies
    "owed_errors_first": (
        "rtl/shell/le_link_tx_framer.sv",
        "  assign owed_ready    = owed_valid && !exchange_due && (!reply_valid || error_turn);",
        "  assign owed_ready    = owed_valid && !exchange_due;",
        ["run_exchange.sh", "+interleave"]),
    # owed error replies only while the queue offers nothing, which starves them while it never empties
    "owed_errors_idle_only": (
        "rtl/shell/le_link_tx_framer.sv",
        "  assign owed_ready    = owed_valid && !exchange_due && (!reply_valid || error_turn);",
        "  assign owed_ready    = owed_valid && !exchange_due && !reply_valid;",
        ["run_exchange.sh", "+peak"]),
    "owed_errors_after_three": (
        "rtl/shell/le_link_tx_framer.sv",
        "  assign error_turn    = since_error >= 4'd9;",
        "  assign error_turn    = since_error >= 4'd3;",
        ["run_exchange.sh", "+interleave"]),
    # with pairs this still gives ten replies between errors, so only single replies show it
    "owed_errors_after_ten": (
        "rtl/shell/le_link_tx_framer.sv",
        "  assign error_turn    = since_error >= 4'd9;",
        "  assign error_turn    = since_error >= 4'd10;",
        ["run_exchange.sh", "+peak"]),
    "sequence_compared_stale": (
        "rtl/shell/le_link_rx_framer.sv",
        "    in_sequence   <= header_seq == expected;",
        "    in_sequence   <= header_seq == expected + 1'b1;",
        []),
}


# each fault goes into its own copy of the tree; a fault whose text is gone counts as not caught
def run(name):
    file, text, replacement, arguments = FAULTS[name]
    copy = BUILD / name
    shutil.rmtree(copy, ignore_errors=True)
    for folder in ("rtl", "sim", "tb"):
        shutil.copytree(ROOT / folder, copy / folder)
    path = copy / file
    source = path.read_text()
    if text not in source:
        return name, "fault text not found"
    path.write_text(source.replace(text, replacement, 1))
    script = "run.sh"
    if arguments and arguments[0].endswith(".sh"):
        script, arguments = arguments[0], arguments[1:]
    environment = dict(os.environ, BUILD=str(copy / "build"), SEEDS="1 2 3")
    result = subprocess.run([str(copy / "tb/unit/link" / script), *arguments], env=environment,
                            capture_output=True, text=True)
    (copy / "out.txt").write_text(result.stdout + result.stderr)
    failures = [line.split(" FAIL ", 1)[1] for line in result.stdout.splitlines() if " FAIL " in line]
    failures += [line.split("%Fatal: ", 1)[1] for line in result.stdout.splitlines() if "%Fatal: " in line]
    failures += [line.split("%Error: ", 1)[1] for line in result.stdout.splitlines() if "%Error: " in line]
    if result.returncode == 0:
        return name, "survived"
    return name, "caught: " + (failures[0] if failures else "build or run error")


def main():
    names = sys.argv[1:] or list(FAULTS)
    unknown = [name for name in names if name not in FAULTS]
    if unknown:
        sys.exit(f"unknown fault: {' '.join(unknown)}")
    survivors = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
        for name, outcome in pool.map(run, names):
            print(f"{name}: {outcome}")
            survivors += not outcome.startswith("caught")
    print(f"{len(names) - survivors} caught, {survivors} not caught")
    sys.exit(1 if survivors else 0)


if __name__ == "__main__":
    main()
