#!/usr/bin/env python3
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
WORK = ROOT / "build" / "mac" / "mutants_tgt"
RTL = ["target_engine.v", "tgt_segment.v", "ram_sdp.v", "ram_sdp_lut.v"]

# name, file, text to replace, replacement
FAULTS = [
    ("ack window one too high", "target_engine.v",
     "2'd0, free_blocks, head_expected", "2'd0, free_blocks + 6'd1, head_expected"),
    ("ack released before its segments are delivered", "target_engine.v",
     "!load_ack && head_reached;", "!load_ack;"),
    ("held ack written over when the queue is full", "target_engine.v",
     "wire         held_full = held_used[HELD_LOG2];", "wire         held_full = 1'b0;"),
    ("zero-length ack waits for no segment", "target_engine.v",
     "(res_status == ST_ACCEPT) ? claimed_after : claimed;", "(res_status == ST_ACCEPT) ? claimed_after : 10'd0;"),
    ("last-segment flag set without last of message", "target_engine.v",
     "wire         last_seg  = last_of_msg && ", "wire         last_seg  = "),
    ("reject carries our index as the receiver index", "target_engine.v",
     "sender_index[7:0], sender_index[15:8], 4'd0, conn, 8'h14", "our_index[7:0], our_index[15:8], 4'd0, conn, 8'h14"),
    ("room always set", "target_engine.v",
     "wire        rxd_room   = free_blocks >= {3'd0, rxd_blocks};", "wire        rxd_room   = 1'b1;"),
    ("drop event on every DROP", "target_engine.v",
     "if (res_status == ST_DROP &&", "if (res_status == ST_DROP ||"),
    ("record queue pointer not reset", "target_engine.v",
     "            record_wr <= 6'd0;", "            record_wr <= record_wr;"),
    ("block release lost when it meets an ACCEPT result", "target_engine.v",
     "free_blocks <= free_blocks + {5'd0, release_block} -",
     "free_blocks <= free_blocks + {5'd0, release_block && !(state == S_RESULT && res_valid)} -"),
    ("last record lost when the next header is waiting", "target_engine.v",
     "            if (block_done)\n                record_wr <= record_wr + 6'd1;",
     "            if (block_done && !(rxd_pay_last && rxd_valid))\n                record_wr <= record_wr + 6'd1;"),
    ("record written after the frame's last word", "target_engine.v",
     "(block_done && !rxd_pay_last);", "(block_done);"),
]


def run(name, path, old, new, index):
    work = WORK / str(index)
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    for source in RTL:
        shutil.copy(ROOT / "rtl" / source, work / source)
    text = (work / path).read_text()
    if text.count(old) != 1:
        return "fault does not apply"
    (work / path).write_text(text.replace(old, new))
    sources = [str(ROOT / "tb" / "unit" / "tgt" / "tb_tgt.v")] + [str(work / s) for s in RTL]
    build = subprocess.run(["iverilog", "-g2012", "-Wno-timescale", "-o", str(work / "sim.vvp"), "-s", "tb_tgt"] + sources,
                           capture_output=True, text=True)
    if build.returncode != 0:
        return "does not build"
    sim = subprocess.run(["vvp", "-n", "sim.vvp"], cwd=work, capture_output=True, text=True, timeout=600)
    found = re.findall(r"^(\d+) passed, (\d+) failed", sim.stdout, re.M)
    if not found:
        return "no result line"
    passed, failed = found[-1]
    return f"{passed} passed, {failed} failed"


def main():
    missed = 0
    for index, (name, path, old, new) in enumerate(FAULTS):
        result = run(name, path, old, new, index)
        caught = re.match(r"\d+ passed, ([1-9]\d*) failed", result) is not None
        missed += not caught
        print(f"{'caught' if caught else 'MISSED'}  {name}: {result}")
    print(f"{len(FAULTS) - missed} of {len(FAULTS)} faults caught")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
