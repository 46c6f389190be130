#!/usr/bin/env python3

import argparse
import json
import sys

SEQ_MOD = 1 << 24
BLOCK = 256
FRAME_OVERHEAD = 78    # preamble and SFD, Ethernet, IPv4, UDP and transport headers, FCS
BYTE_PS = 8000         # one byte at 1 Gb/s
FRAME_BLOCKS = 5
CYCLES_PER_SECOND = 125_000_000

# A frame can reach the wire long after the initiator asked for it: 2 us for the ack from the
# pins to the initiator, its wait there behind a TIMEOUT job and a ready frame (804 engine
# cycles of 12 ns), three acks built ahead, a full transmit FIFO (512 entries at up to 80 ns
# each), 20 control frames sent ahead under the MAC's credit, and the frame's own start.
# Until then a frame may still follow the first unacknowledged byte that a later ack replaced.
REQUEST_LAG_NS = 2000 + 804 * 12 + 650 + 512 * 80 + 20 * 720 + 280

# A core reset loses the frames in the transmit FIFOs, so the next frame of a target may start
# beyond the last one seen
CORE_RESET_PS = 50_000_000

CONNECT_DATA, DATA, ACK, REJECT = 1, 2, 3, 4

DELIVERED = (0, 0)
HELD = ("held", None)    # no completion, failed by the controller on error record 7
REASON_TIMEOUT = 1
REASON_LINK_DOWN = 2
REASON_CONTEXT_ERROR = 3
REASON_ENGINE_RESET = 4
REASON_BAD_DESCRIPTOR = 5

ERR_ECC_CORRECTED = 1
ERR_ECC_UNCORRECTABLE = 2
ERR_SCRUB_DONE = 7
REG_SOFT_RESET = 0x0002
REG_TIME_SET = 0x0013
REG_CTX_DATA = 0x0040
REG_CTX_INDEX = 0x0048
REG_CTX_CMD = 0x0049
CTX_CMD_WRITE = 2
REG_CTX_STATUS = 0x004A
SOFT_RESET_CORE = 0x1
SOFT_RESET_ENGINE = 0x4
GEN_MOD = 1 << 12
SCRUB_GEN_STEP = 2048

# The testbench scrubs only the first 256 contexts after an engine reset, and the others
# keep their local_gen
TESTBENCH_SCRUB_CONTEXTS = 256


def pattern_byte(msgid, offset):
    return (((msgid * 0x9E3779B1 + offset * 0x85EBCA6B) & 0xFFFFFFFF) >> 24) & 0xFF


def pattern(msgid, offset, length):
    return bytes(pattern_byte(msgid, offset + k) for k in range(length))


def seq_before(a, b):
    return 0 < (b - a) % SEQ_MOD < SEQ_MOD // 2


def seq_not_after(a, b):
    return a == b or seq_before(a, b)


def blocks_of(length):
    return (length + BLOCK - 1) // BLOCK


ANY_OUTCOME = ("any", None)
ANY_FAILURE = (1, None)


def outcome_name(outcome):
    status, reason = outcome
    if outcome == ANY_OUTCOME:
        return "any"
    if outcome == HELD:
        return "held"
    if status == 0:
        return "delivered"
    return "failed" if reason is None else "failed:%d" % reason


def parse_outcome(text):
    if text in ("delivered", "ok"):
        return DELIVERED
    if text == "any":
        return ANY_OUTCOME
    if text == "held":
        return HELD
    if text in ("failed", "fail"):
        return ANY_FAILURE
    kind, _, reason = text.partition(":")
    if kind not in ("failed", "fail") or not reason.isdigit():
        raise ValueError("bad outcome %r" % text)
    return (1, int(reason))


def outcome_allowed(outcome, allowed):
    return ANY_OUTCOME in allowed or outcome in allowed or (outcome[0] == 1 and ANY_FAILURE in allowed)


def held_allowed(allowed):
    """The controller fails a held message itself, so any expected failure covers it."""
    return ANY_OUTCOME in allowed or HELD in allowed or any(outcome[0] == 1 for outcome in allowed)


def written_context(words):
    """Port and next byte to send of a context written from CTX_DATA0 to CTX_DATA7."""
    word1 = words.get(2, 0) | words.get(3, 0) << 32
    word2 = words.get(4, 0) | words.get(5, 0) << 32
    return (word1 >> 48) & 0x3, (word2 >> 24) & 0xFFFFFF


def written_local_gen(words):
    word3 = words.get(6, 0) | words.get(7, 0) << 32
    return (word3 >> 36) & 0xFFF


def require(fields, name, keys):
    missing = [key for key in keys if key not in fields]
    if missing:
        raise ValueError("%s %r lacks %s" % (name, fields, ", ".join(missing)))


# PREDICTION

class Prediction:
    """What the controller must see for one test case."""

    def __init__(self, case):
        self.case = case
        self.first_window = case.get("first_window", 8)
        self.ack_grace_ps = case.get("ack_grace_ns", REQUEST_LAG_NS) * 1000
        self.faults = case.get("faults", [])
        self.routes = {}
        for pa, ia, pb, ib in case.get("pairs", []):
            self.routes[(pa, ia)] = (pb, ib)
            self.routes[(pb, ib)] = (pa, ia)
        for port, index in case.get("peers", []):
            self.routes[(port, index)] = None
        used = case.get("used_contexts")
        self.used_contexts = None if used is None else {tuple(key) for key in used}
        self.host_messages = {}
        self.host_order = {}
        self.peer_messages = {}
        self.peer_order = {}
        self.expected_errors = set(case.get("expect_errors", []))
        self.scrub_contexts = case.get("scrub_contexts", TESTBENCH_SCRUB_CONTEXTS)
        self.allowed_errors = set(case.get("allow_errors", []))

        for message in case.get("host_messages", []):
            require(message, "send", ("port", "target", "len", "msgid"))
            key = (message["port"], message["msgid"])
            if key in self.host_messages:
                raise ValueError("host message %r listed twice" % (key,))
            self.host_messages[key] = dict(message, outcomes=self._host_outcomes(message))
            self.host_order.setdefault((message["port"], message["target"]), []).append(key)

        peer_messages = list(case.get("peer_messages", []))
        for message in case.get("host_messages", []):
            looped = self._looped(message)
            if looped is not None:
                peer_messages.append(looped)

        for message in peer_messages:
            require(message, "peer_send", ("port", "ctx", "len", "msgid"))
            key = (message["port"], message["ctx"], message["msgid"])
            if key in self.peer_messages:
                raise ValueError("received message %r listed twice" % (key,))
            data = bytes.fromhex(message["data"]) if "data" in message else pattern(message["msgid"], 0, message["len"])
            if len(data) != message["len"]:
                raise ValueError("peer message %r data length" % (key,))
            required, redelivery = self._peer_rules(message)
            self.peer_messages[key] = dict(message, data=data, required=required, redelivery=redelivery)
            self.peer_order.setdefault((message["port"], message["ctx"]), []).append(key)

        for fault in self.faults:
            require(fault, "fault", ("kind",))

    def _looped(self, message):
        """A message to a context paired with another port's context is received there."""
        route = self.routes.get((message["port"], message["target"]))
        if route is None:
            return None
        outcomes = self.host_messages[(message["port"], message["msgid"])]["outcomes"]
        required = True if outcomes == {DELIVERED} else "if_delivered"
        if ANY_OUTCOME in outcomes or ANY_FAILURE in outcomes or len(outcomes) > 1:
            required = "if_delivered"
        return {"port": route[0], "ctx": route[1], "msgid": message["msgid"], "len": message["len"],
                "required": required, "source": (message["port"], message["msgid"])}

    def _faults(self, kind):
        return [fault for fault in self.faults if fault["kind"] == kind]

    def _host_outcomes(self, message):
        port, target, msgid = message["port"], message["target"], message["msgid"]
        if "expect" in message:
            return {parse_outcome(text) for text in message["expect"]}
        if any(f.get("port") == port and f.get("msgid") == msgid for f in self._faults("bad_descriptor")):
            return {(1, REASON_BAD_DESCRIPTOR)}
        if any(f["ctx"] == target for f in self._faults("ecc_double")):
            return {(1, REASON_CONTEXT_ERROR)}
        if any(f["port"] == port for f in self._faults("port_down")):
            return {(1, REASON_LINK_DOWN)}
        if any(f["port"] == port and f["target"] == target for f in self._faults("peer_silent")):
            return {(1, REASON_TIMEOUT)}
        if self._faults("engine_reset"):
            return {DELIVERED, HELD}
        return {DELIVERED}

    def _peer_rules(self, message):
        port, ctx = message["port"], message["ctx"]
        required = message.get("required", True)
        redelivery = self.case.get("allow_redelivery", False)
        if any(f["ctx"] == ctx for f in self._faults("ecc_double")):
            required = False
        if any(f["port"] == port for f in self._faults("port_down")):
            required = False
        if self._faults("engine_reset"):
            # Acks wait for the controller's link layer, so a message that its sender saw
            # delivered is at the host whatever the receiving side's reset lost
            required = "if_delivered" if "source" in message and required else False
            redelivery = True
        if any(f.get("ctx") == ctx for f in self._faults("reclaim")):
            redelivery = True
        return required, redelivery

    def counts_error(self, record, configured):
        """ECC records of the start-up scrub, for contexts not yet written by the case, are not counted."""
        if self.used_contexts is None or record["code"] not in (ERR_ECC_CORRECTED, ERR_ECC_UNCORRECTABLE):
            return True
        return record.get("ctx") in configured

    def double_bit_allowed(self, ctx):
        return ERR_ECC_UNCORRECTABLE in self.allowed_errors or \
            any(fault.get("ctx") == ctx for fault in self._faults("ecc_double"))

    def expected_segments(self, key):
        """Segments of one received message: (offset, data), cut at block boundaries."""
        data = self.peer_messages[key]["data"]
        return [(offset, data[offset:offset + BLOCK]) for offset in range(0, len(data), BLOCK)]


# SCENARIO FILES

REG_FIRST_WINDOW = 0x0020
REG_COARSE_TICK = 0x0023
REG_RECV_IDLE_LIMIT = 0x0025

# Commands of the testbench that do not change what the controller must receive. Their own
# checks (register values, time, latency, pins) are made by the testbench.
NEUTRAL_COMMANDS = {"limit_us", "ppm", "wander", "ready", "ports", "wait_complete", "wait_us", "reg_read", "reg_print",
                    "reg_absent", "time_set", "time_check", "net_rate", "net_delay", "net_clear", "peer_reject",
                    "peer_generation", "peer_reclaim", "peer_window", "peer_hold_acks", "credits_hold",
                    "credits_release", "crc_error", "lane_skew", "rxc_stop", "quarantine", "end",
                    "peer_expect", "rates_open", "rates_close"}

# A frame sent by the scripted peer is checked by the testbench itself (its reply and
# the delivery to the host), so the model only accepts the command.
PEER_COMMANDS = {"peer_send"}

# The rates cases' remote initiators are checked by the testbench alone, which knows their
# message ids.
STREAM_COMMANDS = {"stream"}


def scenario_number(text, number):
    try:
        return int(text, 0)
    except ValueError:
        raise ValueError("scenario line %d: %r is not a number" % (number, text))


def parse_scenario(text):
    """Reads a testbench scenario file (one command per line) into a case dictionary."""
    case = {"templates": [], "loads": [], "pairs": [], "peers": [], "faults": [], "error_checks": [],
            "first_window": 8, "net_log": True}
    ack_loss = False
    reclaim_possible = False
    engine_reset = False
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        command, arguments = words[0], words[1:]

        def value(position, default=None):
            if position < len(arguments):
                return scenario_number(arguments[position], number)
            if default is None:
                raise ValueError("scenario line %d: %s needs %d values" % (number, command, position + 1))
            return default

        if command == "pair":
            case["pairs"].append([value(0), value(1), value(2), value(3)])
        elif command == "peer":
            case["peers"].append([value(0), value(1)])
        elif command == "pair_range":
            for step in range(value(4)):
                case["pairs"].append([value(0), value(1) + step * value(5), value(2), value(3) + step * value(5)])
        elif command == "peer_range":
            for step in range(value(2)):
                case["peers"].append([value(0), value(1) + step * value(3)])
        elif command in ("send", "latency"):
            count = value(3, 1) if command == "send" else 1
            kind = arguments[4] if command == "send" and len(arguments) > 4 else "ok"
            if kind == "fail" and len(arguments) > 5:
                kind = "failed:%d" % value(5)
            expect = [parse_outcome(kind)]
            for _ in range(count):
                case["templates"].append({"port": value(0), "target": value(1), "len": value(2),
                                          "expect": [outcome_name(o) for o in expect], "line": number})
        elif command == "load":
            if value(3):
                case["loads"].append({"port": value(0), "target": value(1), "len": value(2)})
        elif command == "load_spread":
            if value(5):
                for step in range(value(2)):
                    case["loads"].append({"port": value(0), "target": value(1) + step * value(3), "len": value(4)})
        elif command == "reg_write":
            address, data = value(0), value(1)
            if address == REG_FIRST_WINDOW:
                # the register keeps 8 bits and stores 0 as 1
                case["first_window"] = max(data & 0xFF, 1)
            elif address == REG_SOFT_RESET and data & SOFT_RESET_ENGINE:
                engine_reset = True
            elif address in (REG_COARSE_TICK, REG_RECV_IDLE_LIMIT):
                reclaim_possible = True
        elif command == "soft_reset":
            engine_reset = engine_reset or bool(value(0) & SOFT_RESET_ENGINE)
        elif command == "sram_flip":
            if len(arguments) > 3:
                case["faults"].append({"kind": "ecc_double", "ctx": value(0)})
        elif command == "net":
            if len(arguments) < 3:
                raise ValueError("scenario line %d: net needs a port, an impairment and a frame kind" % number)
            ack_loss = ack_loss or (arguments[1] in ("drop", "corrupt") and arguments[2] in ("ack", "any"))
        elif command == "expect_error":
            case["error_checks"].append(["at_least", value(0), value(1, 1)])
        elif command == "expect_error_ctx":
            case["error_checks"].append(["context", value(0), value(1)])
        elif command == "expect_no_error":
            case["error_checks"].append(["none", value(0), 0])
        elif command in PEER_COMMANDS:
            # peer_send PORT PEER_INDEX NIC_INDEX KIND CONN GEN SEQ MSGID [OFFSET] [LEN] [LAST]
            key = (value(0), value(2), value(7))
            end = value(8, 0) * BLOCK + value(9, BLOCK)
            frames = case.setdefault("peer_frames", {})
            known = frames.setdefault(key, {"len": 0, "last": False})
            if value(10, 0):
                known["len"], known["last"] = end, True
            elif not known["last"]:
                known["len"] = max(known["len"], end)
        elif command not in NEUTRAL_COMMANDS and command not in STREAM_COMMANDS:
            raise ValueError("scenario line %d: unknown command %r" % (number, command))

    # A peer message is required at the host only when its last frame was sent. The
    # testbench itself checks which of the peer's frames are accepted.
    for (port, index, msgid), known in case.get("peer_frames", {}).items():
        case.setdefault("peer_messages", []).append(
            {"port": port, "ctx": index, "len": known["len"], "msgid": msgid, "required": False})
    case.pop("peer_frames", None)

    if engine_reset:
        case["faults"].append({"kind": "engine_reset"})
    case["allow_redelivery"] = engine_reset or (ack_loss and reclaim_possible)
    case["used_contexts"] = [pair[0:2] for pair in case["pairs"]] + [pair[2:4] for pair in case["pairs"]] + \
        case["peers"]
    return case


def bind_messages(case, events):
    """Gives each sent message of a scenario the message id found in the host log.

    The testbench numbers messages itself, so the descriptors in the log are matched in
    order to the sends of the scenario with the same port, target and length. Descriptors
    that match no send belong to a load, or are an error."""
    bound = dict(case, host_messages=[])
    open_templates = list(case["templates"])
    errors = []
    seen = set()
    for event in events:
        if event.get("src", "host") != "host" or event["ev"] != "descriptor":
            continue
        key = (event["port"], event["msgid"])
        if key in seen:
            continue
        seen.add(key)
        shape = (event["port"], event["target"], event["len"])
        match = next((t for t in open_templates if (t["port"], t["target"], t["len"]) == shape), None)
        if match is not None:
            open_templates.remove(match)
            expect = match["expect"]
        elif any((load["port"], load["target"], load["len"]) == shape for load in case["loads"]):
            expect = ["delivered"]
        else:
            errors.append("descriptor of message %d (port %d, target %d, %d bytes) matches no send of the case"
                          % (event["msgid"], event["port"], event["target"], event["len"]))
            continue
        bound["host_messages"].append({"port": event["port"], "target": event["target"], "len": event["len"],
                                       "msgid": event["msgid"], "expect": expect})
    for template in open_templates:
        errors.append("send on line %d (port %d, target %d, %d bytes) never left the host model"
                      % (template["line"], template["port"], template["target"], template["len"]))
    return bound, errors


def load_case(path):
    with open(path) as handle:
        text = handle.read()
    if text.lstrip().startswith("{"):
        return json.loads(text)
    return parse_scenario(text)


# LOG

def load_events(paths):
    events = []
    for path in paths:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                line = line.strip()
                if not line:
                    continue
                try:
                    event = json.loads(line)
                except json.JSONDecodeError as error:
                    raise ValueError("%s:%d: %s" % (path, number, error))
                if "t" not in event or "ev" not in event:
                    raise ValueError("%s:%d: event without t or ev" % (path, number))
                events.append(event)
    events.sort(key=lambda event: event["t"])
    return events


# CHECKER

class TargetState:
    def __init__(self):
        self.conn = None
        self.gen = None
        self.una = None
        self.window = None
        self.end = None
        self.cursor = None
        self.pending_gen = None
        self.bases = {}
        self.history = []          # (una, window, replaced at) of earlier views
        self.epoch = 0
        self.start = None          # first byte of the epoch, when a context write gave it
        self.jumped_at = None


class Checker:
    def __init__(self, prediction):
        self.prediction = prediction
        self.errors = []
        self.checks = {}
        self.segment_connections = {}
        self.stream_connection = {}

    def fail(self, check, text):
        self.checks[check] = False
        if len(self.errors) < 200:
            self.errors.append("%s: %s" % (check, text))

    def ran(self, check):
        self.checks.setdefault(check, True)

    def run(self, events):
        host_events = [e for e in events if e.get("src", "host") == "host"]
        net_events = [e for e in events if e.get("src") == "net"]
        self.check_host(host_events)
        if self.prediction.case.get("net_log", False) or net_events:
            if not net_events:
                self.fail("network log", "the case needs network events and the log has none")
            self.check_network(events)
        return not self.errors

    # Controller side

    def check_host(self, events):
        p = self.prediction
        descriptor_time = {}
        completions = {}
        stamp = None
        received = {}
        order = {}
        reads = {}
        error_codes = set()
        error_records = []
        context_index = 0
        configured = set()
        engine_reset_at = None
        self.held = set()

        for check in ("segments", "received bytes", "completions", "error records"):
            self.ran(check)

        for event in events:
            kind = event["ev"]
            if kind == "descriptor":
                descriptor_time[(event["port"], event["msgid"])] = event["t"]
            elif kind == "reg_read":
                reads[event["tag"]] = event
            elif kind == "rx_segment":
                self._check_segment(event, received, order)
            elif kind == "reg_write":
                if event["addr"] == REG_TIME_SET:
                    stamp = None
                elif event["addr"] == REG_SOFT_RESET:
                    # a core reset starts the time at 0 again
                    if event["data"] & SOFT_RESET_CORE:
                        stamp = None
                    if event["data"] & SOFT_RESET_ENGINE:
                        engine_reset_at = event["t"]
                elif event["addr"] == REG_CTX_INDEX:
                    context_index = event["data"]
                elif event["addr"] == REG_CTX_CMD and event["data"] == CTX_CMD_WRITE:
                    configured.add(context_index)
            elif kind == "completion":
                self._check_completion(event, completions, descriptor_time)
                self.ran("time stamps")
                now = (event.get("sec", 0), event.get("cycles", 0))
                if stamp is not None and now < stamp:
                    self.fail("time stamps", "completion of message %d stamped %d.%09d, before the previous %d.%09d"
                              % (event["msgid"], now[0], now[1] * 8, stamp[0], stamp[1] * 8))
                stamp = now
            elif kind == "error_record":
                if not 0 <= event.get("cycles", 0) < CYCLES_PER_SECOND:
                    self.fail("error records", "record code %d has cycles %d" % (event["code"], event["cycles"]))
                if event["code"] == ERR_SCRUB_DONE and engine_reset_at is not None:
                    self._fail_held(engine_reset_at, completions, descriptor_time)
                    engine_reset_at = None
                if not p.counts_error(event, configured):
                    continue
                error_codes.add(event["code"])
                error_records.append(event)
                if event["code"] == ERR_ECC_UNCORRECTABLE and not p.double_bit_allowed(event.get("ctx")):
                    self.fail("error records", "uncorrectable ECC record for context %d with no double-bit fault "
                              "in the case" % event.get("ctx", -1))
            elif kind == "reg_read_data":
                self.ran("register reads")
                request = reads.pop(event["tag"], None)
                if request is None:
                    self.fail("register reads", "read data for tag %d with no read outstanding" % event["tag"])
                elif request["addr"] != event["addr"]:
                    self.fail("register reads", "tag %d answered for address %d, asked %d"
                              % (event["tag"], event["addr"], request["addr"]))

        for tag in reads:
            self.fail("register reads", "read with tag %d never answered" % tag)

        for key, message in p.peer_messages.items():
            required = message["required"]
            if required == "if_delivered":
                source = completions.get(message["source"])
                required = source is not None and source["status"] == 0 and not p.double_bit_allowed(key[1])
            missing = [offset for offset, _ in p.expected_segments(key) if not received.get(key, {}).get(offset)]
            if required and missing:
                self.fail("received bytes", "message %r bytes %d.. never reached the controller (%d of %d blocks "
                          "arrived)" % (key, missing[0], len(p.expected_segments(key)) - len(missing),
                                        len(p.expected_segments(key))))

        for key, message in p.host_messages.items():
            if key not in completions and key not in self.held:
                self.fail("completions", "message %r has no completion" % (key,))

        for code in p.expected_errors - error_codes:
            self.fail("error records", "expected error record code %d not seen" % code)
        for kind, code, amount in p.case.get("error_checks", []):
            count = sum(1 for record in error_records if record["code"] == code)
            if kind == "at_least" and count < amount:
                self.fail("error records", "%d error records of code %d, expected at least %d" % (count, code, amount))
            elif kind == "none" and count:
                self.fail("error records", "%d error records of code %d, expected none" % (count, code))
            elif kind == "context" and not any(r["code"] == code and r.get("ctx") == amount for r in error_records):
                self.fail("error records", "no error record of code %d for context %d" % (code, amount))

    def _check_segment(self, event, received, order):
        p = self.prediction
        key = (event["port"], event["ctx"], event["msgid"])
        if key not in p.peer_messages:
            self.fail("segments", "segment for unknown message %r at %d ps" % (key, event["t"]))
            return
        message = p.peer_messages[key]
        offset, length = event["offset"], event["len"]
        data = bytes.fromhex(event.get("data", ""))
        expected_length = min(BLOCK, message["len"] - offset) if offset < message["len"] else 0
        if offset % BLOCK or length != expected_length or len(data) != length:
            self.fail("segments", "message %r segment at %d has length %d, expected %d"
                      % (key, offset, length, expected_length))
            return
        if data != message["data"][offset:offset + length]:
            first = next(k for k in range(length) if data[k] != message["data"][offset + k])
            self.fail("segments", "message %r byte %d is %02x, expected %02x"
                      % (key, offset + first, data[first], message["data"][offset + first]))
        flags = event.get("flags", 0)
        if bool(flags & 1) != (offset == 0) or bool(flags & 2) != (offset + length == message["len"]):
            self.fail("segments", "message %r segment at %d has flags %d" % (key, offset, flags))

        # A replay under a new connection may deliver bytes the controller already holds,
        # which it places by offset and discards (the same bytes at the same offset).
        counts = received.setdefault(key, {})
        counts[offset] = counts.get(offset, 0) + 1
        connections = self.segment_connections.setdefault((key, offset), set())
        new_connection = "conn" in event and event["conn"] not in connections
        if counts[offset] > 1 and not message["redelivery"] and not new_connection:
            self.fail("segments", "message %r bytes %d.. delivered %d times" % (key, offset, counts[offset]))
        if "conn" in event:
            connections.add(event["conn"])

        # in order per context: next block of the current message, or a later message from 0,
        # starting again wherever a new connection starts
        stream = (event["port"], event["ctx"])
        keys = p.peer_order[stream]
        position = (keys.index(key), offset)
        last = order.get(stream)
        restarted = "conn" in event and self.stream_connection.get(stream, event["conn"]) != event["conn"]
        if "conn" in event:
            self.stream_connection[stream] = event["conn"]
        if last is not None and not message["redelivery"] and not restarted:
            last_key = keys[last[0]]
            last_done = last[1] + BLOCK >= p.peer_messages[last_key]["len"] or \
                not p.peer_messages[last_key]["required"]
            if position[0] == last[0]:
                good = offset == last[1] + BLOCK
            else:
                good = position[0] > last[0] and offset == 0 and last_done
            if not good:
                self.fail("segments", "context %r delivered message %r offset %d after message %r offset %d"
                          % (stream, key, offset, last_key, last[1]))
        elif last is None and offset != 0 and not message["redelivery"]:
            self.fail("segments", "message %r starts at offset %d" % (key, offset))
        order[stream] = position

    def _check_completion(self, event, completions, descriptor_time):
        p = self.prediction
        key = (event["port"], event["msgid"])
        message = p.host_messages.get(key)
        if message is None:
            self.fail("completions", "completion for unknown message %r" % (key,))
            return
        if key in completions:
            self.fail("completions", "message %r completed twice" % (key,))
            return
        if key in self.held:
            self.fail("completions", "message %r completed at %d ps after the controller failed it at the engine "
                      "reset" % (key, event["t"]))
            return
        completions[key] = event
        outcome = (event["status"], event["reason"] if event["status"] else 0)
        if not outcome_allowed(outcome, message["outcomes"]):
            self.fail("completions", "message %r ended %s, expected %s" % (
                key, outcome_name(outcome), " or ".join(sorted(outcome_name(o) for o in message["outcomes"]))))
        if event["target"] != message["target"] or event["len"] != message["len"]:
            self.fail("completions", "message %r completion names target %d length %d"
                      % (key, event["target"], event["len"]))
        if not 0 <= event.get("cycles", 0) < CYCLES_PER_SECOND:
            self.fail("completions", "message %r cycles %d out of range" % (key, event["cycles"]))
        sent = descriptor_time.get(key)
        if sent is None or sent > event["t"]:
            self.fail("completions", "message %r completed before its descriptor was sent" % (key,))

    def _fail_held(self, reset_at, completions, descriptor_time):
        """Messages queued before an engine reset and still open are lost without a completion,
        and the controller fails them when the scrub's error record arrives."""
        p = self.prediction
        for key, message in p.host_messages.items():
            sent = descriptor_time.get(key)
            if sent is None or sent >= reset_at or key in completions or key in self.held:
                continue
            self.held.add(key)
            if not held_allowed(message["outcomes"]):
                self.fail("completions", "message %r expected %s but held at the engine reset" % (
                    key, " or ".join(sorted(outcome_name(o) for o in message["outcomes"]))))

    # Network side

    def check_network(self, events):
        p = self.prediction
        for check in ("held buffer", "window", "replay order", "completion after ack", "stale generation",
                      "segment source"):
            self.ran(check)
        targets = {}
        descriptors = {}
        finished = {}
        held = set()
        receive_frames = {}
        sources = []
        words = {}
        context_index = 0
        engine_reset_at = None
        self.engine_resets = 0
        self.state_resets = 0
        self.rewrites = {}
        self.starts = {}
        self.message_epoch = {}
        self.core_reset_t = None
        self.generation_changes = {}

        for event in events:
            kind = event["ev"]
            src = event.get("src", "host")
            if src == "host" and kind == "descriptor":
                key = (event["port"], event["msgid"])
                descriptors[key] = event["t"]
                self.message_epoch[key] = (self.engine_resets, self.rewrites.get((event["port"], event["target"]), 0))
            elif src == "host" and kind == "reg_write":
                address, data = event["addr"], event["data"]
                if REG_CTX_DATA <= address < REG_CTX_DATA + 8:
                    words[address - REG_CTX_DATA] = data
                elif address == REG_CTX_INDEX:
                    context_index = data
                elif address == REG_CTX_CMD and data == CTX_CMD_WRITE:
                    # the write closes the send state, so the next message starts at the nxt written
                    port, start = written_context(words)
                    target = (port, context_index)
                    self.rewrites[target] = self.rewrites.get(target, 0) + 1
                    self.starts[target + ((self.engine_resets, self.rewrites[target]),)] = start
                    targets.pop(target, None)
                    self.generation_changes.setdefault(target, []).append(
                        ["write", event["t"], None, written_local_gen(words)])
                elif address == REG_SOFT_RESET:
                    if data & SOFT_RESET_CORE:
                        self.core_reset_t = event["t"]
                    if data & SOFT_RESET_ENGINE:
                        engine_reset_at = event["t"]
                        self.engine_resets += 1
            elif src == "host" and kind == "reg_read_data" and event["addr"] == REG_CTX_STATUS and \
                    not event.get("data", 1) & 1:
                self._end_changes("write", event["t"])
            elif src == "host" and kind == "error_record" and event["code"] == ERR_SCRUB_DONE and \
                    engine_reset_at is not None:
                for target, changes in self.generation_changes.items():
                    if target[1] < p.scrub_contexts:
                        changes.append(["scrub", engine_reset_at, event["t"], None])

                # held messages are lost, and the scrub closed every send state
                for key, sent in descriptors.items():
                    if sent < engine_reset_at and key not in finished:
                        held.add(key)
                targets.clear()
                self.state_resets = self.engine_resets
                engine_reset_at = None
            elif src == "net" and kind == "nic_tx":
                op = event["op"]
                if op in (CONNECT_DATA, DATA):
                    state = self._state(targets, event["port"], event["tx_index"])
                    key = (event["port"], event["msgid"])
                    first_byte_t = event["t"] - (FRAME_OVERHEAD + event["len"]) * BYTE_PS
                    if key in held:
                        self.fail("held buffer", "frame of message %r after it was lost at the engine reset" % (key,))
                    elif key in finished and first_byte_t - finished[key] > p.ack_grace_ps:
                        self.fail("held buffer", "frame of message %r leaves %d ns after its completion"
                                  % (key, (first_byte_t - finished[key]) // 1000))
                    self._check_sent_frame(event, state, descriptors)
                elif op == REJECT:
                    self._reject_generation(event, receive_frames)
            elif src == "net" and kind == "nic_rx" and event.get("delivered", True):
                op = event["op"]
                if op in (ACK, REJECT):
                    state = targets.get((event["port"], event["rx_index"]))
                    if state is not None and state.conn is not None:
                        self._answer(event, state)
                elif op in (CONNECT_DATA, DATA):
                    receive_frames.setdefault((event["port"], event["rx_index"]), []).append(event)
            elif src == "host" and kind == "completion":
                finished.setdefault((event["port"], event["msgid"]), event["t"])
                if event["status"] == 0:
                    self._check_acked(event, targets)
                else:
                    self._failed(event, targets)
            elif src == "host" and kind == "rx_segment":
                source = self._segment_source(event, receive_frames)
                if source is not None:
                    sources.append((event, source))

        # A reclaim is found only at the reject that follows it, so generations are compared last
        for event, source in sources:
            allowed = self._generations_at((event["port"], event["ctx"]), source["t"])
            if allowed is not None and source["gen"] not in allowed:
                self.fail("segment source", "segment %r offset %d came from a generation %d frame at %d ps, "
                          "context was at %s" % ((event["port"], event["ctx"], event["msgid"]), event["offset"],
                                                 source["gen"], source["t"],
                                                 " or ".join(str(gen) for gen in sorted(allowed))))

    def _state(self, targets, port, target):
        """Send state of a target as the wire shows it, started afresh by a context write or a scrub."""
        if (port, target) not in targets:
            state = TargetState()
            state.epoch = (self.state_resets, self.rewrites.get((port, target), 0))
            state.start = self.starts.get((port, target, state.epoch))
            targets[(port, target)] = state
        return targets[(port, target)]

    def _epoch_keys(self, port, target, epoch):
        return [key for key in self.prediction.host_order.get((port, target), [])
                if self.message_epoch.get(key) == epoch]

    def _message_base(self, state, port, target, msgid):
        """Sequence of a message's first byte, from the bases seen and message order since the
        last context write or scrub."""
        p = self.prediction
        key = (port, msgid)
        if key in state.bases:
            return state.bases[key]
        epoch = self.message_epoch.get(key)
        keys = self._epoch_keys(port, target, epoch)
        if key not in keys:
            return None
        index = keys.index(key)
        for earlier in range(index - 1, -1, -1):
            if keys[earlier] in state.bases:
                base = state.bases[keys[earlier]]
                for k in range(earlier, index):
                    base = (base + p.host_messages[keys[k]]["len"]) % SEQ_MOD
                return base
        if state.start is not None and state.epoch == epoch:
            base = state.start
            for k in range(index):
                base = (base + p.host_messages[keys[k]]["len"]) % SEQ_MOD
            return base
        return None

    def _block_position(self, state, port, target, seq):
        """Index of the block holding seq in the target's chain of held blocks."""
        p = self.prediction
        position = 0
        for key in self._epoch_keys(port, target, state.epoch):
            base = self._message_base(state, port, target, key[1])
            length = p.host_messages[key]["len"]
            if base is not None and (seq - base) % SEQ_MOD < length:
                return position + (seq - base) % SEQ_MOD // BLOCK
            position += blocks_of(length)
        return position

    def _check_sent_frame(self, event, state, descriptors):
        p = self.prediction
        port, target, msgid = event["port"], event["tx_index"], event["msgid"]
        key = (port, msgid)
        message = p.host_messages.get(key)
        if message is None or message["target"] != target:
            self.fail("held buffer", "frame at %d ps carries unknown message %r to target %d" % (event["t"], key, target))
            return
        if key not in descriptors:
            self.fail("held buffer", "frame of message %r left before its descriptor" % (key,))
        start = event["msg_off"] * BLOCK
        length = event["len"]
        end = start + length
        if length == 0:
            # a window probe: DATA without payload at the first unacknowledged byte
            if event["op"] != DATA or (state.una is not None and event["seq"] != state.una):
                self.fail("held buffer", "empty frame to target %d at %d is not a probe at the first "
                          "unacknowledged byte" % (target, event["seq"]))
            return
        if not 0 < length <= FRAME_BLOCKS * BLOCK or end > message["len"] or (end % BLOCK and end != message["len"]):
            self.fail("held buffer", "message %r frame covers bytes %d..%d" % (key, start, end))
            return
        if bool(event.get("last", 0)) != (end == message["len"]):
            self.fail("held buffer", "message %r frame at %d has last flag %d" % (key, start, event.get("last", 0)))
        if "data" in event and bytes.fromhex(event["data"]) != pattern(msgid, start, length):
            self.fail("held buffer", "message %r frame at %d carries bytes other than the payload" % (key, start))

        base = (event["seq"] - start) % SEQ_MOD
        known = self._message_base(state, port, target, msgid)
        if known is not None and known != base:
            self.fail("replay order", "message %r sent at sequence %d, expected %d" % (key, base, known))
        state.bases.setdefault(key, base)
        seq = event["seq"]
        frame_end = (seq + length) % SEQ_MOD

        # connection and replay
        if state.conn is None:
            if event["op"] != CONNECT_DATA:
                self.fail("replay order", "first frame to target %d is not CONNECT_DATA" % target)
            state.conn, state.gen, state.una, state.window = event["conn"], event["gen"], seq, p.first_window
        elif state.pending_gen is not None and event["conn"] == (state.conn + 1) % 16:
            if event["op"] != CONNECT_DATA or event["gen"] != state.pending_gen or seq != state.una:
                self.fail("replay order", "replay to target %d starts at %d conn %d gen %d, expected CONNECT_DATA "
                          "at %d gen %d" % (target, seq, event["conn"], event["gen"], state.una, state.pending_gen))
            state.conn, state.gen, state.pending_gen = event["conn"], event["gen"], None
            state.window = p.first_window
        elif event["op"] == CONNECT_DATA and event["conn"] == (state.conn + 1) % 16 and state.una == state.end:
            state.conn, state.gen, state.una, state.window = event["conn"], event["gen"], seq, p.first_window
        elif event["conn"] != state.conn:
            self.fail("replay order", "frame to target %d under connection %d, current %d"
                      % (target, event["conn"], state.conn))
        elif state.pending_gen is None and event["gen"] != state.gen:
            self.fail("stale generation", "frame to target %d carries generation %d, held %d"
                      % (target, event["gen"], state.gen))

        # A frame that left within the grace time after an ack may still follow the state
        # before that ack, because it was asked for before the ack reached the initiator.
        # The wire record stamps a frame at its last byte, so the grace is measured from
        # its first byte (preamble, 74 bytes of headers and FCS, then the payload).
        first_byte_t = event["t"] - (FRAME_OVERHEAD + length) * BYTE_PS
        views = [(state.una, state.window)]
        views += [(una, window) for una, window, replaced in state.history
                  if first_byte_t - replaced < p.ack_grace_ps]

        if state.cursor is not None and seq != state.cursor and all(seq != una for una, _ in views):
            if self.core_reset_t is not None and 0 <= first_byte_t - self.core_reset_t < CORE_RESET_PS and \
                    (state.jumped_at is None or state.jumped_at < self.core_reset_t) and seq_before(state.cursor, seq):
                state.jumped_at = event["t"]
            else:
                self.fail("replay order", "frame to target %d starts at %d, neither the send cursor %d nor the first "
                          "unacknowledged byte %d" % (target, seq, state.cursor, state.una))
        if all(seq_before(seq, una) for una, _ in views):
            self.fail("replay order", "frame to target %d resends acknowledged byte %d (first unacknowledged %d)"
                      % (target, seq, state.una))

        # window, counted in whole blocks from the block that holds una. Only the empty probe
        # above may go into a zero window.
        first_block = self._block_position(state, port, target, seq)
        fits = False
        for una, window in views:
            used = first_block + blocks_of(length) - self._block_position(state, port, target, una)
            fits = fits or used <= window
        if not fits:
            used = first_block + blocks_of(length) - self._block_position(state, port, target, state.una)
            self.fail("window", "frame to target %d at %d uses %d blocks of a %d-block window"
                      % (target, seq, used, state.window))

        state.cursor = frame_end
        if state.end is None or seq_before(state.end, frame_end):
            state.end = frame_end

    def _answer(self, event, state):
        if event["conn"] != state.conn:
            return
        if event["op"] == REJECT:
            if event.get("echo_gen", state.gen) == state.gen and state.pending_gen is None:
                state.pending_gen = event["gen"]
            return
        if event["gen"] != state.gen:
            if state.pending_gen is None:
                state.pending_gen = event["gen"]
            return
        if state.pending_gen is not None:
            # after a reject the initiator has left this connection, so its acks are ignored
            return
        ack = event["ack"]
        if (state.end is not None and seq_before(state.una, ack) and seq_not_after(ack, state.end)) or \
                ack == state.una:
            state.history = state.history[-127:] + [(state.una, state.window, event["t"])]
            state.una = ack
            state.window = event["window"]

    def _failed(self, event, targets):
        """A failed message leaves the held chain, so the first unacknowledged byte moves past it."""
        p = self.prediction
        message = p.host_messages.get((event["port"], event["msgid"]))
        if message is None:
            return
        state = targets.get((event["port"], message["target"]))
        base = None if state is None else self._message_base(state, event["port"], message["target"], event["msgid"])
        if base is None:
            return
        last = (base + message["len"]) % SEQ_MOD
        if seq_before(state.una, last):
            state.una = last
        if state.end is None or seq_before(state.end, last):
            state.end = last
        if state.cursor is None or seq_before(state.cursor, last):
            state.cursor = last
        state.pending_gen = None

    def _check_acked(self, event, targets):
        p = self.prediction
        key = (event["port"], event["msgid"])
        message = p.host_messages.get(key)
        if message is None:
            return
        state = targets.get((event["port"], message["target"]))
        base = None if state is None else self._message_base(state, event["port"], message["target"], event["msgid"])
        if base is None:
            self.fail("completion after ack", "message %r delivered with no frame seen" % (key,))
            return
        last = (base + message["len"]) % SEQ_MOD
        if not seq_not_after(last, state.una):
            self.fail("completion after ack", "message %r delivered at %d ps while acknowledged up to %d, "
                      "message ends at %d" % (key, event["t"], state.una, last))

    def _end_changes(self, kind, t):
        for changes in self.generation_changes.values():
            for change in changes:
                if change[0] == kind and change[2] is None:
                    change[2] = t

    def _generations_at(self, target, t):
        """The local_gen values that a context can hold at time t, or None when unknown.

        A context write takes effect somewhere between the register write and the CTX_STATUS
        read that shows it done, and the scrub between the engine reset and its record 7, so
        either value is allowed in between."""
        allowed = None
        for kind, start, end, gen in sorted(self.generation_changes.get(target, []), key=lambda change: change[1]):
            if start > t:
                break
            settled = end is not None and end <= t
            if kind == "write":
                allowed = {gen} if settled else None if allowed is None else allowed | {gen}
            elif kind == "scrub" and allowed is not None:
                scrubbed = {(value + SCRUB_GEN_STEP) % GEN_MOD for value in allowed}
                allowed = scrubbed if settled and not self.prediction.double_bit_allowed(target[1]) \
                    else allowed | scrubbed
            elif kind == "reclaim":
                allowed = {gen}
        return allowed

    def _reject_generation(self, event, receive_frames):
        """A reject one generation above the context's shows a reclaim, made at the RECEIVE of
        the frame that it rejects."""
        target = (event["port"], event["tx_index"])
        rejected = None
        for frame in reversed(receive_frames.get(target, [])):
            if frame["conn"] == event["conn"] and frame["seq"] == event["seq"]:
                rejected = frame
                break
        t = event["t"] if rejected is None else rejected["t"]
        allowed = self._generations_at(target, t)
        if allowed is None or event["gen"] in allowed:
            return
        if any(event["gen"] == (value + 1) % GEN_MOD for value in allowed):
            self.generation_changes.setdefault(target, []).append(["reclaim", t, t, event["gen"]])

    def _segment_source(self, event, receive_frames):
        frames = receive_frames.get((event["port"], event["ctx"]), [])
        source = None
        for frame in reversed(frames):
            if frame.get("msgid") == event["msgid"] and frame["conn"] == event.get("conn", frame["conn"]) and \
                    frame["msg_off"] * BLOCK <= event["offset"] < frame["msg_off"] * BLOCK + frame["len"]:
                source = frame
                break
        if source is None:
            self.fail("segment source", "segment %r offset %d comes from no frame delivered intact"
                      % ((event["port"], event["ctx"], event["msgid"]), event["offset"]))
        return source

    def summary(self):
        passed = sum(1 for ok in self.checks.values() if ok)
        failed = len(self.checks) - passed
        return passed, failed


def prediction_report(prediction):
    """The predicted outcome of every message, one JSON object a line."""
    lines = []
    for (port, msgid), message in sorted(prediction.host_messages.items()):
        lines.append(json.dumps({"kind": "completion", "port": port, "msgid": msgid, "target": message["target"],
                                 "len": message["len"],
                                 "outcomes": sorted(outcome_name(o) for o in message["outcomes"])}))
    for key, message in sorted(prediction.peer_messages.items()):
        for offset, data in prediction.expected_segments(key):
            lines.append(json.dumps({"kind": "rx_segment", "port": key[0], "ctx": key[1], "msgid": key[2],
                                     "offset": offset, "len": len(data), "required": message["required"]}))
    return lines


def check_log(case, paths):
    events = load_events(paths)
    errors = []
    if "templates" in case:
        case, errors = bind_messages(case, events)
    checker = Checker(Prediction(case))
    checker.ran("messages sent")
    for text in errors:
        checker.fail("messages sent", text)
    checker.run(events)
    return checker


def main(argv=None):
    parser = argparse.ArgumentParser(description="Check a testbench event log against the reference model.")
    parser.add_argument("case", help="scenario file, or a JSON case")
    parser.add_argument("logs", nargs="*", help="event logs (JSON lines)")
    parser.add_argument("--predict", action="store_true", help="print the prediction and stop")
    args = parser.parse_args(argv)
    try:
        if args.predict:
            case = load_case(args.case)
            for template in case.get("templates", []):
                print(json.dumps(dict(template, kind="send")))
            for load in case.get("loads", []):
                print(json.dumps(dict(load, kind="load", expect=["delivered"])))
            for line in prediction_report(Prediction(case)):
                print(line)
            return 0
        if not args.logs:
            raise ValueError("no event log given")
        checker = check_log(load_case(args.case), args.logs)
    except (OSError, ValueError, KeyError) as error:
        print("error: %s" % error)
        print("0 passed, 1 failed")
        return 1
    for line in checker.errors:
        print(line)
    for name, ok in sorted(checker.checks.items()):
        print("%s %s" % ("PASS" if ok else "FAIL", name))
    passed, failed = checker.summary()
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
