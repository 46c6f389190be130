#!/usr/bin/env python3
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
WORK = ROOT / "build" / "mac" / "mutants"
RTL = ["mac.v", "mac_tx_frame.v", "mac_tx_serial.v", "mac_rx_parse.v", "mac_rx_fifo.v",
       "mac_rx_split.v", "mac_crc32.v", "async_fifo.v", "cdc_handshake.v", "reset_sync.v",
       "sync_bit.v", "ram_sdp.v", "ram_sdp_lut.v"]
PRIM = [ROOT / "sim" / "ecp5" / name for name in ("ODDRX1F.v", "IDDRX1F.v", "DELAYG.v")]

# name, file, text to replace, replacement
FAULTS = [
    ("IP header constant 0x4011 sent as 0x4012", "mac_tx_frame.v",
     "{16'h1140, 16'h0040, swap(ident)", "{16'h1240, 16'h0040, swap(ident)"),
    ("gap two bytes short", "mac_tx_serial.v",
     "if (count == 4'd10)", "if (count == 4'd8)"),
    ("start rule not re-armed by the last entry", "mac.v",
     "txf_open <= txf_due && !build_data[67];", "txf_open <= txf_due;"),
    ("frame not dropped after rst_core", "mac_tx_frame.v",
     "                    dropping <= 1'b1;", "                    dropping <= 1'b0;"),
    ("rest of an underrun frame not discarded", "mac_tx_serial.v",
     "state    <= S_DROP;", "state    <= S_GAP;"),
    ("sequencer not sent to the gap by rst_engine", "mac_tx_serial.v",
     "        end else if (flush) begin", "        end else if (1'b0) begin"),
    ("wrong FCS residue", "mac_rx_parse.v", "32'hDEBB20E3", "32'hDEBB20E2"),
    ("UDP checksum not checked", "mac_rx_parse.v",
     "|| !ip_sum_ok || !udp_sum_ok;", "|| !ip_sum_ok;"),
    ("IP checksum not checked", "mac_rx_parse.v",
     "udp_zero || !ip_sum_ok ||", "udp_zero ||"),
    ("last byte of the destination MAC not checked", "mac_rx_parse.v",
     "token[0]  || token[1]  || token[2]  || token[3]  || token[4]  || token[11] ||",
     "token[0]  || token[1]  || token[2]  || token[3]  || token[11] ||"),
    ("room check removed", "mac_rx_parse.v", "(wr_free >= {2'd0, need})", "1'b1"),
    ("no flush after rst_rx", "mac_rx_fifo.v",
     "flush_request <= (flush_request || peer_rst) && !in_flush && !flush;", "flush_request <= 1'b0;"),
    ("visible count not forced to zero during the flush", "mac_rx_fifo.v",
     "assign rd_visible = in_flush ? 10'd0 : visible;", "assign rd_visible = visible;"),
    ("opcode and payload length pairing not checked", "mac_rx_parse.v",
     "wire opcode_ok  = (opcode == 4'd1", "wire opcode_ok  = 1'b1 || (opcode == 4'd1"),
    ("CONNECT_DATA without payload accepted", "mac_rx_parse.v",
     "(opcode == 4'd1 && pay_len != 11'd0)", "opcode == 4'd1"),
    ("DATA without payload dropped", "mac_rx_parse.v",
     "|| opcode == 4'd2 ||", "|| (opcode == 4'd2 && pay_len != 11'd0) ||"),
    ("split waits for payload after a frame without payload", "mac_rx_split.v",
     "state <= (rest == 8'd0) ? S_IDLE : S_PAY;", "state <= S_PAY;"),
    ("more-fragments flag not checked", "mac_rx_parse.v",
     "({8{token[19]}} & 8'h3F)", "({8{token[19]}} & 8'h1F)"),
    ("frame shown before it may start", "mac.v",
     "                if (txf_due)\n", "                if (1'b1)\n"),
    ("transmit FIFO room compared at 32 bits", "mac.v",
     "data_room        <= txf_used <= 10'd341;",
     "data_room        <= (txf_wr_bin - txf_rd_seen) <= 341;"),
    ("control frame waits behind ready data", "mac_tx_serial.v",
     "control_valid && (!fifo_valid || credit >= CREDIT_AHEAD)", "control_valid && !fifo_valid"),
    ("control frame ahead of data spends no credit", "mac_tx_serial.v",
     "credit <= credit - CREDIT_AHEAD;", "credit <= credit;"),
    ("control frame cut into a data frame at a word end", "mac_tx_serial.v",
     "                        index      <= word_end ? 3'd0 : index + 3'd1;\n",
     "                        index      <= word_end ? 3'd0 : index + 3'd1;\n"
     "                        if (word_end && control_valid) from_control <= 1'b1;\n"),
    ("data frame taken without room for the whole frame", "mac.v",
     "data_room        <= txf_used <= 10'd341;", "data_room        <= 1'b1;"),
    ("control queue limit one frame too high", "mac.v",
     "localparam [5:0] CONTROL_LIMIT = 6'd21;", "localparam [5:0] CONTROL_LIMIT = 6'd30;"),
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
    sources = [str(ROOT / "tb" / "unit" / "mac" / "tb_mac.v")] + [str(work / s) for s in RTL] + [str(p) for p in PRIM]
    build = subprocess.run(["iverilog", "-g2012", "-Wno-timescale", "-o", str(work / "sim.vvp"), "-s", "tb_mac"] + sources,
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
