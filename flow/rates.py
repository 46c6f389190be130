#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))

# FIGURES OF THE SPECIFICATION (section Budgets)
# Each is compared after the measured value is rounded to the digits the specification gives.
FRAMES_256 = 286.7          # k data frames/s each way of a port
PAYLOAD_256 = 0.587         # Gb/s each way of a port
OPERATIONS_PORT = 0.860     # M/s, SEND, RECEIVE and ACK of one port (3 x 286.7 k)
OPERATIONS_ALL = 3.44       # M/s for four ports
SRAM_COMMANDS = 49.5        # % of SRAM cycles in commands and turnarounds, every operation missing
SRAM_PINS = 55.0            # % of SRAM cycles busy at the pins, every operation missing
LINK_TO_NIC_256 = 57        # % of host link beats toward the NIC
LINK_TO_HOST_256 = 70       # % toward the controller
PAYLOAD_1280 = 0.933        # Gb/s of one port, 16 KB messages (0.934 with every frame full)
PAYLOAD_1280_ALL = 3.73
LINK_TO_NIC_1280 = 80
LINK_TO_HOST_1280 = 92
LATENCY_NS = 2000
ROUND_TRIP_US = 42          # loaded ack round trip, data frame's last byte to its ack at the same pins
MISS_QUEUE_SLOTS = 12

CASES = ["rates_bidir_hit", "rates_bidir_miss", "rates_oneway", "rates_receive", "rates_latency"]
TITLES = {
    "rates_bidir_hit": "256-byte messages both ways on four ports, working set in the cache",
    "rates_bidir_miss": "256-byte messages both ways on four ports, every operation missing the cache",
    "rates_oneway": "16 KB messages in 1,280-byte frames, four ports one way",
    "rates_receive": "16 KB messages in 1,280-byte frames, four ports receiving",
    "rates_latency": "2 us latency on idle port 0, ports 1 to 3 loaded",
}


# RUNNING
def run_case(binary, folder, name, logs, timeout, fault):
    command = [binary, "+case=" + os.path.join(folder, name + ".txt")]
    for name_of_fault in filter(None, fault.split(",")):
        command.append("+rate_fault_" + name_of_fault)
    log_path = os.path.join(logs, name + ".log")
    start = time.time()
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = "time-out after %d s" % timeout
        except OSError as error:
            status = str(error)
    with open(os.path.join(logs, name + ".wall"), "w") as handle:
        handle.write("%.0f %s\n" % (time.time() - start, status))


# LOG PARSING
def read_log(logs, name):
    result = {"ports": {}, "links": {}, "latency": [], "problems": []}
    log_path = os.path.join(logs, name + ".log")
    wall_path = os.path.join(logs, name + ".wall")
    if not os.path.exists(log_path):
        result["problems"].append("no log")
        return result
    if os.path.exists(wall_path):
        wall, status = open(wall_path).read().split(" ", 1)
        result["wall"] = float(wall)
        if status.strip() != "0":
            result["problems"].append("exit status %s" % status.strip())
    summary = None
    latency_misses = 0
    for line in open(log_path, errors="replace"):
        words = line.split()
        match = re.match(r"^(\d+) passed, (\d+) failed$", line.strip())
        if match:
            summary = (int(match.group(1)), int(match.group(2)))
        found = re.search(r"PASS register 0x0063 reads 0x([0-9a-f]{8})", line)
        if found:
            result["miss_queue"] = int(found.group(1), 16)
        if "first payload byte" in line:
            found = re.search(r"first payload byte (-?[\d.]+) ns", line)
            if found:
                result["latency"].append(float(found.group(1)))
                latency_misses += " FAIL " in line
        if not words or words[0] != "RATE":
            continue
        if words[1] == "window":
            result["window_us"] = float(words[2])
        elif words[1] == "port":
            result["ports"][int(words[2])] = pairs(words[3:])
        elif words[1] == "link":
            result["links"][words[2]] = pairs(words[3:])
        elif words[1] in ("sram", "sram_pins", "net"):
            result[words[1]] = pairs(words[2:])
    result["summary"] = summary
    if summary is None:
        result["problems"].append("no summary line")
    elif summary[1] > latency_misses:
        result["problems"].append("%d testbench checks failed" % (summary[1] - latency_misses))
    if "window_us" not in result:
        result["problems"].append("no rate report")
    return result


def pairs(words):
    values = {}
    for key, text in zip(words[0::2], words[1::2]):
        values[key] = float(text)
    return values


# TABLE
class Table:
    def __init__(self):
        self.rows = []

    def add(self, figure, spec, kind, digits, ports=None, total=None, total_spec=None):
        """kind is 'min', 'max', 'zero' or '' (reported only)."""
        cells = []
        verdicts = []
        for port in range(4):
            value = None if ports is None else ports.get(port)
            cells.append(fmt(value, digits))
            if ports is not None and port in ports and spec is not None:
                verdicts.append(judge(kind, spec, value))
        cells.append(fmt(total, digits))
        if total is not None and spec is not None and (ports is None or total_spec is not None):
            verdicts.append(judge(kind, spec if total_spec is None else total_spec, total))
        if kind == "" or spec is None:
            result = "reported"
        elif not verdicts or None in verdicts:
            result = "missed (not measured)"
        else:
            result = "met" if all(verdicts) else "**missed**"
        spec_text = "no figure" if spec is None else {"min": "≥ ", "max": "≤ ", "zero": "", "": ""}[kind] + \
            (("%s" % spec) if total_spec is None else "%s (%s in all)" % (spec, total_spec))
        self.rows.append([figure, spec_text] + cells + [result])

    def text(self):
        header = ["Figure", "Specification", "Port 0", "Port 1", "Port 2", "Port 3", "All", "Result"]
        lines = ["| " + " | ".join(header) + " |", "|" + "---|" * len(header)]
        for row in self.rows:
            lines.append("| " + " | ".join(row) + " |")
        return "\n".join(lines)

    def missed(self):
        return [row[0] for row in self.rows if "missed" in row[-1]]


def fmt(value, digits):
    if value is None:
        return ""
    return "%.*f" % (digits, value)


def judge(kind, spec, value):
    if value is None:
        return None
    text = repr(spec)
    value = round(value, len(text.split(".")[1]) if "." in text else 0)
    if kind == "min":
        return value >= spec
    if kind == "max":
        return value <= spec
    if kind == "zero":
        return value == 0
    return True


def per_port(result, function, ports=range(4)):
    values = {}
    for port in ports:
        if port in result["ports"]:
            values[port] = function(result["ports"][port], result["window_us"])
    return values


def total(values):
    return sum(values.values()) if values else None


def link_share(result, name):
    link = result["links"].get(name)
    if not link or link["beats"] == 0:
        return None
    return 100.0 * (link["packet_beats"] + link["gap_beats"]) / link["beats"]


def counter_faults(result):
    total = 0
    for port in result["ports"].values():
        total += port["tx_other"] + port["rx_other"] + port["overflows"]
    for link in result["links"].values():
        total += link["errors"]
    return total


# Rates run from the last byte of the first frame in the window to that of the last frame,
# so that they do not depend on where the window edges fall between frames.
def frames(key):
    side = key[:2]
    return lambda port, window: rate(port[key] - 1, port[side + "_span_us"]) * 1000.0


def payload(key):
    side = key[:2]
    return lambda port, window: rate((port[key] - port[side + "_first_bytes"]) * 8.0, port[side + "_span_us"]) / 1000.0


def rate(amount, span_us):
    return amount / span_us if span_us > 0 and amount > 0 else 0.0


def operations(port, window):
    return (port["tx_data"] + port["rx_data"] + port["rx_acks"]) / window


def build_table(name, result):
    table = Table()
    result.setdefault("window_us", 0.0)
    ops = per_port(result, operations)
    sram = result.get("sram", {})
    sram_pins = sram_commands = None
    if sram.get("cycles") and "busy" in sram:
        sram_pins = 100.0 * sram["busy"] / sram["cycles"]
    if sram.get("cycles") and all(key in sram for key in ("reads", "writes", "turnarounds")):
        sram_commands = 100.0 * (sram["reads"] + sram["writes"] + sram["turnarounds"]) / sram["cycles"]

    if name in ("rates_bidir_hit", "rates_bidir_miss"):
        table.add("Data frames sent (k/s)", FRAMES_256, "min", 1, per_port(result, frames("tx_data")))
        table.add("Data frames received (k/s)", FRAMES_256, "min", 1, per_port(result, frames("rx_data")))
        table.add("Payload sent (Gb/s)", PAYLOAD_256, "min", 3, per_port(result, payload("tx_bytes")))
        table.add("Payload received (Gb/s)", PAYLOAD_256, "min", 3, per_port(result, payload("rx_bytes")))
        table.add("Context operations (M/s)", OPERATIONS_PORT, "min", 3, ops, total(ops), OPERATIONS_ALL)
        trips = per_port(result, lambda port, window: port["round_trip_max_us"])
        table.add("Largest ack round trip (µs)", ROUND_TRIP_US, "max", 1, trips, max(trips.values(), default=None))
        means = per_port(result, lambda port, window: port["round_trip_sum_us"] / max(port["round_trips"], 1))
        table.add("Mean ack round trip (µs)", None, "", 1, means)
        resent = per_port(result, lambda port, window: port["tx_resent"])
        table.add("Retransmits", 0, "zero", 0, resent, total(resent))
        table.add("SRAM command and turnaround cycles (%)", SRAM_COMMANDS, "max", 1, None, sram_commands)
        table.add("SRAM bus busy at the pins (%)", SRAM_PINS, "max", 1, None, sram_pins)
        if sram.get("reads") is not None and total(ops):
            fills = sram["reads"] / 8.0 / (total(ops) * result["window_us"])
            table.add("SRAM line reads per operation", None, "", 2, None, fills)
        if sram.get("turnarounds") is not None and total(ops):
            turns = sram["turnarounds"] / (total(ops) * result["window_us"])
            table.add("SRAM turnarounds per operation", None, "", 2, None, turns)
        table.add("Host link toward the NIC (%)", LINK_TO_NIC_256, "max", 0, None, link_share(result, "to_nic"))
        table.add("Host link toward the controller (%)", LINK_TO_HOST_256, "max", 0, None,
                  link_share(result, "to_host"))
        queue = result.get("miss_queue")
        table.add("Miss queue, largest occupancy (MISS_QUEUE)", MISS_QUEUE_SLOTS, "max", 0, None,
                  None if queue is None else (queue >> 8) & 0xF)
        table.add("Miss queue overflow (MISS_QUEUE bit 0)", 0, "zero", 0, None, None if queue is None else queue & 1)
    elif name == "rates_oneway":
        sent = per_port(result, payload("tx_bytes"))
        table.add("Payload sent (Gb/s)", PAYLOAD_1280, "min", 3, sent, total(sent), PAYLOAD_1280_ALL)
        table.add("Data frames sent (k/s)", None, "", 1, per_port(result, frames("tx_data")))
        short = per_port(result, lambda port, window: port["tx_short"])
        table.add("Frames under 1,280 bytes inside a message", 0, "zero", 0, short, total(short))
        resent = per_port(result, lambda port, window: port["tx_resent"])
        table.add("Retransmits", 0, "zero", 0, resent, total(resent))
        table.add("Host link toward the NIC (%)", LINK_TO_NIC_1280, "max", 0, None, link_share(result, "to_nic"))
    elif name == "rates_receive":
        received = per_port(result, payload("rx_bytes"))
        table.add("Payload received (Gb/s)", PAYLOAD_1280, "min", 3, received, total(received),
                  PAYLOAD_1280_ALL)
        dropped = per_port(result, lambda port, window: port["rx_repeated"] + port["unacked"])
        table.add("Frames dropped by the NIC", 0, "zero", 0, dropped, total(dropped))
        zero = per_port(result, lambda port, window: port["tx_zero_window"])
        table.add("Zero-window acks sent", None, "", 0, zero, total(zero))
        resent = per_port(result, lambda port, window: port["tx_resent"])
        table.add("Retransmits", 0, "zero", 0, resent, total(resent))
        net = result.get("net")
        lost = net["dropped"] + net["phy_overflows"] if net else None
        table.add("Frames lost in the network model", 0, "zero", 0, None, lost)
        table.add("Host link toward the controller (%)", LINK_TO_HOST_1280, "max", 0, None,
                  link_share(result, "to_host"))
    elif name == "rates_latency":
        for number, latency in enumerate(result["latency"]):
            table.add("Latency, probe %d (ns)" % (number + 1), LATENCY_NS, "max", 1, None, latency)
        if not result["latency"]:
            table.add("Latency (ns)", LATENCY_NS, "max", 1, None, None)
        table.add("Load: data frames sent (k/s)", FRAMES_256, "min", 1, per_port(result, frames("tx_data"), (1, 2, 3)))
        table.add("Load: data frames received (k/s)", FRAMES_256, "min", 1,
                  per_port(result, frames("rx_data"), (1, 2, 3)))
        table.add("SRAM command and turnaround cycles (%)", None, "", 1, None, sram_commands)
        table.add("SRAM bus busy at the pins (%)", None, "", 1, None, sram_pins)

    # Turnarounds of the SRAM counter against a second count from direction changes at the pins
    pins = result.get("sram_pins", {})
    turns_apart = None
    if "turnarounds" in sram and "turnarounds" in pins:
        turns_apart = abs(sram["turnarounds"] - pins["turnarounds"])
    table.add("SRAM turnarounds, counter against the pins", 0, "zero", 0, None, turns_apart)
    if name == "rates_bidir_miss":
        table.add("SRAM turnarounds in the window", 1, "min", 0, None, sram.get("turnarounds"))
    table.add("Counter faults (bad frames, undecoded beats, overflows)", 0, "zero", 0, None,
              counter_faults(result) if result["links"] else None)
    return table


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Runs the rates cases and compares them with the specification.")
    parser.add_argument("cases", nargs="*", default=CASES)
    parser.add_argument("--binary", default=os.path.join(ROOT, "build", "tb", "top", "Vtb_top"))
    parser.add_argument("--logs", default=os.path.join(ROOT, "build", "rates"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--cases-dir", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--fault", default="", help="sram, turns, link, rgmii or a list: counters fed a wrong signal")
    parser.add_argument("--report-only", action="store_true", help="tables from the logs of an earlier run")
    options = parser.parse_args()

    os.makedirs(options.logs, exist_ok=True)
    if not options.report_only:
        if not os.access(options.binary, os.X_OK):
            print("FAIL testbench binary %s missing" % options.binary)
            for name in options.cases:
                for suffix in (".log", ".wall"):
                    if os.path.exists(os.path.join(options.logs, name + suffix)):
                        os.remove(os.path.join(options.logs, name + suffix))
        else:
            with ThreadPoolExecutor(max_workers=options.jobs) as pool:
                for name in options.cases:
                    pool.submit(run_case, options.binary, options.cases_dir, name, options.logs, options.timeout,
                                options.fault)

    failed = 0
    missed = 0
    text = []
    for name in options.cases:
        result = read_log(options.logs, name)
        table = build_table(name, result)
        summary = result.get("summary")
        state = "%d passed, %d failed" % summary if summary else "no summary"
        text.append("## %s\n\n%s. Window %.0f µs, %s, %s s wall.\n" % (
            name, TITLES.get(name, name), result.get("window_us", 0.0), state,
            "%.0f" % result["wall"] if "wall" in result else "unknown"))
        if result["problems"]:
            failed += 1
            text.append("Case failed to run: %s.\n" % ", ".join(result["problems"]))
        text.append(table.text() + "\n")
        if table.missed():
            missed += 1
            text.append("Missed: %s.\n" % ", ".join(table.missed()))
    output = "\n".join(text)
    print(output)
    with open(os.path.join(options.logs, "rates.md"), "w") as handle:
        handle.write(output + "\n")
    print("%d of %d cases ran, %d with a missed figure" % (len(options.cases) - failed, len(options.cases), missed))
    return 1 if failed or missed else 0


if __name__ == "__main__":
    sys.exit(main())
