#!/usr/bin/env python3
import copy
import io
import json
import os
import sys
import tempfile
import unittest
from contextlib import redirect_stdout

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rnic_ref as ref  # noqa: E402

CASE = {
    "first_window": 8,
    "net_log": True,
    "host_messages": [
        {"port": 0, "target": 9, "msgid": 100, "len": 300},
        {"port": 0, "target": 9, "msgid": 101, "len": 1500},
        {"port": 1, "target": 4, "msgid": 102, "len": 10},
    ],
    "peer_messages": [
        {"port": 0, "ctx": 9, "msgid": 200, "len": 600},
        {"port": 2, "ctx": 7, "msgid": 201, "len": 256},
    ],
}


class Log:
    def __init__(self):
        self.events = []
        self.time = 0

    def add(self, src, kind, **fields):
        self.time += 10_000_000
        event = dict(t=self.time, src=src, ev=kind, **fields)
        self.events.append(event)
        return event

    def host_message(self, port, target, msgid, length):
        for offset in range(0, length, 256):
            self.add("host", "payload", port=port, len=min(256, length - offset), msgid=msgid, offset=offset)
        self.add("host", "descriptor", port=port, target=target, len=length, msgid=msgid)

    def frame(self, kind, op, port, rx_index, tx_index, conn, gen, seq=0, ack=0, window=0, msg_off=0,
              msgid=0, length=0, last=0, **extra):
        return self.add("net", kind, port=port, op=op, last=last, conn=conn, rx_index=rx_index, tx_index=tx_index,
                        gen=gen, seq=seq, ack=ack, window=window, msg_off=msg_off, msgid=msgid, len=length, **extra)

    def sent(self, op, port, target, conn, gen, seq, msgid, msg_off, length, last):
        data = ref.pattern(msgid, msg_off * 256, length).hex()
        return self.frame("nic_tx", op, port, 30 + target, target, conn, gen, seq=seq, msg_off=msg_off,
                          msgid=msgid, length=length, last=last, data=data)

    def ack(self, port, target, conn, gen, ack, window=8):
        return self.frame("nic_rx", ref.ACK, port, target, 30 + target, conn, gen, ack=ack, window=window,
                          delivered=True)

    def reject(self, port, target, conn, echo_gen, gen, seq):
        return self.frame("nic_rx", ref.REJECT, port, target, 30 + target, conn, gen, seq=seq, echo_gen=echo_gen,
                          delivered=True)

    def completion(self, port, target, msgid, length, status=0, reason=0):
        return self.add("host", "completion", msgid=msgid, target=target, port=port, status=status, reason=reason,
                        len=length, sec=0, cycles=1000)

    def context_write(self, port, index, nxt=0, peer_index=0, local_gen=0, confirmed=False):
        words = [0x4D52_0200_0000_0000 | port, 1 << 62 | port << 48 | peer_index << 32 | 0x0A00_0000,
                 nxt << 24 | nxt, local_gen << 36]
        for word in range(4):
            self.add("host", "reg_write", addr=0x40 + 2 * word, data=words[word] & 0xFFFF_FFFF)
            self.add("host", "reg_write", addr=0x41 + 2 * word, data=words[word] >> 32)
        self.add("host", "reg_write", addr=0x48, data=index)
        self.add("host", "reg_write", addr=0x49, data=2)
        if confirmed:
            tag = len(self.events)
            self.add("host", "reg_read", addr=0x4A, tag=tag)
            self.add("host", "reg_read_data", addr=0x4A, tag=tag, status=0, data=0)

    def engine_reset(self):
        self.add("host", "reg_write", addr=0x02, data=4)
        self.add("host", "error_record", code=4, port=0, ctx=0, detail=0, cycles=10, sec=0)
        return self.add("host", "error_record", code=7, port=0, ctx=0, detail=0, cycles=20, sec=0)

    def peer_message(self, port, ctx, msgid, length, conn, gen, seq):
        self.frame("nic_rx", ref.CONNECT_DATA, port, ctx, 50 + ctx, conn, gen, seq=seq, msgid=msgid, length=length,
                   last=1, delivered=True)
        self.frame("nic_tx", ref.ACK, port, 50 + ctx, ctx, conn, gen, ack=(seq + length) % ref.SEQ_MOD, window=30)
        for offset in range(0, length, 256):
            size = min(256, length - offset)
            flags = (1 if offset == 0 else 0) | (2 if offset + size == length else 0)
            self.add("host", "rx_segment", ctx=ctx, port=port, flags=flags, msgid=msgid, offset=offset, len=size,
                     seq=(seq + offset) % ref.SEQ_MOD, conn=conn, data=ref.pattern(msgid, offset, size).hex())


def clean_log():
    log = Log()
    log.host_message(0, 9, 100, 300)
    log.host_message(0, 9, 101, 1500)
    log.host_message(1, 4, 102, 10)
    log.sent(ref.CONNECT_DATA, 0, 9, 1, 0, 1000, 100, 0, 300, 1)
    log.sent(ref.DATA, 0, 9, 1, 0, 1300, 101, 0, 1280, 0)
    log.sent(ref.DATA, 0, 9, 1, 0, 2580, 101, 5, 220, 1)
    log.sent(ref.CONNECT_DATA, 1, 4, 3, 5, 0, 102, 0, 10, 1)
    log.ack(0, 9, 1, 0, 1300)
    log.completion(0, 9, 100, 300)
    log.ack(0, 9, 1, 0, 2800)
    log.completion(0, 9, 101, 1500)
    log.ack(1, 4, 3, 5, 10)
    log.completion(1, 4, 102, 10)
    log.peer_message(0, 9, 200, 600, 2, 0, 5000)
    log.peer_message(2, 7, 201, 256, 1, 3, 77)
    return log.events


def replay_log(replay_seq):
    """Target 9 rejects after the first frame of message 101 and the NIC replays."""
    log = Log()
    log.host_message(0, 9, 100, 300)
    log.host_message(0, 9, 101, 1500)
    log.host_message(1, 4, 102, 10)
    log.sent(ref.CONNECT_DATA, 0, 9, 1, 0, 1000, 100, 0, 300, 1)
    log.sent(ref.DATA, 0, 9, 1, 0, 1300, 101, 0, 1280, 0)
    log.reject(0, 9, 1, 0, 1, 1300)
    log.reject(0, 9, 1, 0, 1, 2580)
    if replay_seq == 1000:
        log.sent(ref.CONNECT_DATA, 0, 9, 2, 1, 1000, 100, 0, 300, 1)
        log.sent(ref.DATA, 0, 9, 2, 1, 1300, 101, 0, 1280, 0)
    else:
        log.sent(ref.CONNECT_DATA, 0, 9, 2, 1, 1300, 101, 0, 1280, 0)
    log.sent(ref.DATA, 0, 9, 2, 1, 2580, 101, 5, 220, 1)
    log.ack(0, 9, 2, 1, 1300)
    log.completion(0, 9, 100, 300)
    log.ack(0, 9, 2, 1, 2800)
    log.completion(0, 9, 101, 1500)
    log.sent(ref.CONNECT_DATA, 1, 4, 3, 5, 0, 102, 0, 10, 1)
    log.ack(1, 4, 3, 5, 10)
    log.completion(1, 4, 102, 10)
    log.peer_message(0, 9, 200, 600, 2, 0, 5000)
    log.peer_message(2, 7, 201, 256, 1, 3, 77)
    return log.events


def generation_log(replay_gen):
    """Target 9 answers the first frame with an ack under a new generation."""
    log = Log()
    log.host_message(0, 9, 100, 300)
    log.host_message(0, 9, 101, 1500)
    log.host_message(1, 4, 102, 10)
    log.sent(ref.CONNECT_DATA, 0, 9, 1, 0, 1000, 100, 0, 300, 1)
    log.ack(0, 9, 1, 6, 1300)
    log.sent(ref.CONNECT_DATA, 0, 9, 2, replay_gen, 1000, 100, 0, 300, 1)
    log.sent(ref.DATA, 0, 9, 2, replay_gen, 1300, 101, 0, 1280, 0)
    log.sent(ref.DATA, 0, 9, 2, replay_gen, 2580, 101, 5, 220, 1)
    log.ack(0, 9, 2, 6, 2800)
    log.completion(0, 9, 100, 300)
    log.completion(0, 9, 101, 1500)
    log.sent(ref.CONNECT_DATA, 1, 4, 3, 5, 0, 102, 0, 10, 1)
    log.ack(1, 4, 3, 5, 10)
    log.completion(1, 4, 102, 10)
    log.peer_message(0, 9, 200, 600, 2, 0, 5000)
    log.peer_message(2, 7, 201, 256, 1, 3, 77)
    return log.events


ZERO_WINDOW_CASE = dict(CASE, ack_grace_ns=2000, first_window=4, host_messages=CASE["host_messages"][:2],
                        peer_messages=[])


def zero_window_log(probe_op, probe_length):
    """Target 9 acks message 100 with window 0, the NIC probes at una and the next ack opens
    the window."""
    log = Log()
    log.host_message(0, 9, 100, 300)
    log.host_message(0, 9, 101, 1500)
    log.sent(ref.CONNECT_DATA, 0, 9, 1, 0, 1000, 100, 0, 300, 1)
    log.ack(0, 9, 1, 0, 1300, window=0)
    log.completion(0, 9, 100, 300)
    log.sent(probe_op, 0, 9, 1, 0, 1300, 101, 0, probe_length, 0)
    log.ack(0, 9, 1, 0, 1300, window=8)
    log.sent(ref.DATA, 0, 9, 1, 0, 1300, 101, 0, 1280, 0)
    log.sent(ref.DATA, 0, 9, 1, 0, 2580, 101, 5, 220, 1)
    log.ack(0, 9, 1, 0, 2800)
    log.completion(0, 9, 101, 1500)
    return log.events


def zero_window_replay_log(replay_length):
    """Target 9 acks message 100 with window 0 and then rejects, and the replay of message 101
    starts with replay_length bytes."""
    log = Log()
    log.host_message(0, 9, 100, 300)
    log.host_message(0, 9, 101, 1500)
    log.sent(ref.CONNECT_DATA, 0, 9, 1, 0, 1000, 100, 0, 300, 1)
    log.ack(0, 9, 1, 0, 1300, window=0)
    log.completion(0, 9, 100, 300)
    log.reject(0, 9, 1, 0, 1, 1300)
    log.sent(ref.CONNECT_DATA, 0, 9, 2, 1, 1300, 101, 0, replay_length, 0)
    log.ack(0, 9, 2, 1, (1300 + replay_length) % ref.SEQ_MOD, window=8)
    log.sent(ref.DATA, 0, 9, 2, 1, 1300 + replay_length, 101, replay_length // 256, 1500 - replay_length, 1)
    log.ack(0, 9, 2, 1, 2800)
    log.completion(0, 9, 101, 1500)
    return log.events


def run(events, case=CASE):
    checker = ref.Checker(ref.Prediction(case))
    checker.run(sorted(events, key=lambda event: event["t"]))
    return checker


def find(events, kind, **fields):
    for index, event in enumerate(events):
        if event["ev"] == kind and all(event.get(k) == v for k, v in fields.items()):
            return index
    raise LookupError((kind, fields))


class CleanRuns(unittest.TestCase):
    def test_pattern_matches_host_model(self):
        # bytes logged by sim/host_model.sv in the loopback run
        self.assertEqual(ref.pattern(200, 0, 1), bytes.fromhex("9b"))
        self.assertEqual(ref.pattern(201, 0, 4), bytes.fromhex("39bf45cb"))

    def test_clean_log_passes(self):
        checker = run(clean_log())
        self.assertEqual(checker.errors, [])
        self.assertEqual(checker.summary()[1], 0)
        self.assertGreaterEqual(checker.summary()[0], 9)

    def test_replay_from_first_unacknowledged_passes(self):
        self.assertEqual(run(replay_log(1000)).errors, [])

    def test_replay_after_new_generation_passes(self):
        self.assertEqual(run(generation_log(6)).errors, [])

    def test_redelivery_allowed_after_reclaim(self):
        events = clean_log()
        index = find(events, "rx_segment", msgid=201)
        again = dict(events[index], t=events[-1]["t"] + 1000)
        case = dict(CASE, faults=[{"kind": "reclaim", "ctx": 7}])
        self.assertEqual(run(events + [again], case).errors, [])

    def test_predicted_failures(self):
        case = dict(CASE, faults=[{"kind": "peer_silent", "port": 1, "target": 4}])
        prediction = ref.Prediction(case)
        self.assertEqual(prediction.host_messages[(1, 102)]["outcomes"], {(1, ref.REASON_TIMEOUT)})
        self.assertEqual(prediction.host_messages[(0, 100)]["outcomes"], {ref.DELIVERED})
        case = dict(CASE, faults=[{"kind": "ecc_double", "ctx": 9}])
        self.assertEqual(ref.Prediction(case).host_messages[(0, 101)]["outcomes"], {(1, ref.REASON_CONTEXT_ERROR)})


class WrongLogs(unittest.TestCase):
    def assertFails(self, events, check, case=CASE):
        checker = run(events, case)
        self.assertFalse(checker.checks.get(check, True), "check %r did not fail: %s" % (check, checker.errors))
        self.assertGreater(checker.summary()[1], 0)

    def test_missing_byte(self):
        events = clean_log()
        index = find(events, "rx_segment", msgid=200, offset=512)
        events[index] = dict(events[index], len=87, data=events[index]["data"][:-2])
        self.assertFails(events, "segments")

    def test_missing_segment(self):
        events = clean_log()
        del events[find(events, "rx_segment", msgid=200, offset=256)]
        self.assertFails(events, "received bytes")

    def test_wrong_byte(self):
        events = clean_log()
        index = find(events, "rx_segment", msgid=201)
        data = bytearray.fromhex(events[index]["data"])
        data[17] ^= 0x40
        events[index] = dict(events[index], data=data.hex())
        self.assertFails(events, "segments")

    def test_duplicated_segment(self):
        events = clean_log()
        index = find(events, "rx_segment", msgid=201)
        events.append(dict(events[index], t=events[-1]["t"] + 1000))
        self.assertFails(events, "segments")

    def test_duplicated_completion(self):
        events = clean_log()
        index = find(events, "completion", msgid=102)
        events.append(dict(events[index], t=events[-1]["t"] + 1000))
        self.assertFails(events, "completions")

    def test_missing_completion(self):
        events = clean_log()
        del events[find(events, "completion", msgid=100)]
        self.assertFails(events, "completions")

    def test_premature_completion(self):
        events = clean_log()
        index = find(events, "completion", msgid=101)
        ack = find(events, "nic_rx", ack=2800)
        events[index] = dict(events[index], t=events[ack]["t"] - 500)
        self.assertFails(events, "completion after ack")

    def test_completion_before_descriptor(self):
        events = clean_log()
        index = find(events, "completion", msgid=102)
        events[index] = dict(events[index], t=500)
        self.assertFails(events, "completions")

    def test_stale_generation_ack_completes(self):
        events = clean_log()
        index = find(events, "nic_rx", ack=2800)
        events[index] = dict(events[index], gen=7)
        self.assertFails(events, "completion after ack")

    def test_replay_keeps_old_generation(self):
        self.assertFails(generation_log(0), "replay order")

    def test_completion_acked_only_under_old_generation(self):
        events = generation_log(6)
        index = find(events, "nic_rx", ack=2800)
        events[index] = dict(events[index], gen=0)
        self.assertFails(events, "completion after ack")

    def test_wrong_outcome(self):
        events = clean_log()
        index = find(events, "completion", msgid=102)
        events[index] = dict(events[index], status=1, reason=ref.REASON_TIMEOUT)
        self.assertFails(events, "completions")

    def test_frame_beyond_window(self):
        self.assertFails(clean_log(), "window", dict(CASE, first_window=6))

    def test_frame_beyond_zero_window(self):
        case = dict(CASE, ack_grace_ns=2000)
        events = clean_log()
        index = find(events, "nic_tx", seq=1300)
        zero = dict(events[index], t=events[index]["t"] - 3_000_000, ev="nic_rx", op=ref.ACK, seq=0, ack=1000,
                    window=0, rx_index=9, tx_index=39, msgid=0, len=0, delivered=True)
        self.assertFails(events[:index] + [zero] + events[index:], "window", case)

        # within the grace time the frame may still follow the window before the ack
        zero["t"] = events[index]["t"] - 1_000_000
        errors = run(events[:index] + [zero] + events[index:], case).errors
        self.assertFalse([text for text in errors if "at 1300" in text], errors)
        self.assertTrue([text for text in errors if "at 2580" in text], errors)

    def test_empty_probe_into_zero_window(self):
        self.assertEqual(run(zero_window_log(ref.DATA, 0), ZERO_WINDOW_CASE).errors, [])

    def test_one_block_probe_into_zero_window(self):
        self.assertFails(zero_window_log(ref.CONNECT_DATA, 256), "window", ZERO_WINDOW_CASE)
        self.assertFails(zero_window_log(ref.DATA, 256), "window", ZERO_WINDOW_CASE)

    def test_replay_after_zero_window_under_first_window(self):
        self.assertEqual(run(zero_window_replay_log(1024), ZERO_WINDOW_CASE).errors, [])
        self.assertFails(zero_window_replay_log(1280), "window", ZERO_WINDOW_CASE)

    def test_first_window_written_as_zero(self):
        case = ref.parse_scenario("reg_write 0x0020 0\n")
        self.assertEqual(case["first_window"], 1)

    def test_replay_not_from_first_unacknowledged(self):
        self.assertFails(replay_log(1300), "replay order")

    def test_frame_before_descriptor(self):
        events = clean_log()
        index = find(events, "descriptor", msgid=102)
        events[index] = dict(events[index], t=events[-1]["t"] + 1000)
        self.assertFails(events, "held buffer")

    def test_frame_with_wrong_payload(self):
        events = clean_log()
        index = find(events, "nic_tx", seq=2580)
        events[index] = dict(events[index], data="00" * 220)
        self.assertFails(events, "held buffer")

    def test_segment_from_stale_generation(self):
        self.assertEqual(run(written_generation_log(3), PEER_CASE).errors, [])
        self.assertFails(written_generation_log(4), "segment source", PEER_CASE)

    def test_segment_from_corrupted_frame(self):
        events = clean_log()
        index = find(events, "nic_rx", op=ref.CONNECT_DATA, msgid=200)
        events[index] = dict(events[index], delivered=False)
        self.assertFails(events, "segment source")

    def test_frame_with_stale_generation(self):
        events = clean_log()
        index = find(events, "nic_tx", seq=2580)
        events[index] = dict(events[index], gen=3)
        self.assertFails(events, "stale generation")

    def test_time_stamp_goes_backwards(self):
        events = clean_log()
        index = find(events, "completion", msgid=102)
        events[index] = dict(events[index], cycles=999)
        self.assertFails(events, "time stamps")
        events.insert(index, dict(events[index], t=events[index]["t"] - 1, ev="reg_write", addr=0x13, data=1))
        self.assertTrue(run(events).checks["time stamps"])

    def test_network_log_missing(self):
        events = [event for event in clean_log() if event["src"] == "host"]
        self.assertFails(events, "network log")


PEER_CASE = dict(CASE, host_messages=[], peer_messages=[{"port": 2, "ctx": 7, "msgid": 201, "len": 256}])


def written_generation_log(local_gen, rewrite=None, after_write=None):
    """Context 7 of port 2 is written with local_gen, and peer message 201 arrives under generation 3."""
    log = Log()
    log.context_write(2, 7, local_gen=local_gen, confirmed=True)
    if after_write is not None:
        after_write(log)
    if rewrite is not None:
        log.context_write(2, 7, local_gen=rewrite, confirmed=False)
    log.peer_message(2, 7, 201, 256, 1, 3, 77)
    return log.events


def held_ack_log(rewrite):
    """After an engine reset the context is rejecting under 2048 and is then written again with
    generation 0. The segment reaches the host before the held ack."""
    log = Log()
    log.context_write(2, 7, local_gen=0, confirmed=True)
    log.engine_reset()
    log.frame("nic_rx", ref.DATA, 2, 7, 57, 1, 0, seq=500, msgid=200, length=256, delivered=True)
    log.frame("nic_tx", ref.REJECT, 2, 57, 7, 1, 2048, seq=500)
    if rewrite:
        log.context_write(2, 7, local_gen=0, confirmed=True)
    peer = Log()
    peer.time = log.time
    peer.peer_message(2, 7, 201, 256, 2, 0, 77)
    ack = peer.events[1]
    ack["t"] = peer.events[-1]["t"] + 1000
    return sorted(log.events + peer.events, key=lambda event: event["t"])


def reclaim_log(late_gen):
    """The context reclaims at a frame of the old generation, and a later frame arrives under late_gen."""
    log = Log()
    log.context_write(2, 7, local_gen=3, confirmed=True)
    log.frame("nic_rx", ref.DATA, 2, 7, 57, 1, 3, seq=900, msgid=202, length=256, delivered=True)
    log.frame("nic_tx", ref.REJECT, 2, 57, 7, 1, 4, seq=900)
    log.peer_message(2, 7, 201, 256, 2, late_gen, 77)
    return log.events


class Generations(unittest.TestCase):
    def test_write_takes_effect_by_its_status_read(self):
        self.assertEqual(run(written_generation_log(3, rewrite=5), PEER_CASE).errors, [])

        def confirm(log):
            log.context_write(2, 7, local_gen=5, confirmed=True)
        self.assertFalse(run(written_generation_log(3, after_write=confirm), PEER_CASE).checks["segment source"])

    def test_segment_ahead_of_held_ack_after_rewrite(self):
        self.assertEqual(run(held_ack_log(True), PEER_CASE).errors, [])
        checker = run(held_ack_log(False), PEER_CASE)
        self.assertFalse(checker.checks["segment source"], checker.errors)

    def test_scrub_raises_generation(self):
        def reset(log):
            log.engine_reset()
        checker = run(written_generation_log(3, after_write=reset), PEER_CASE)
        self.assertFalse(checker.checks["segment source"], checker.errors)
        self.assertEqual(run(written_generation_log(2051, after_write=reset), PEER_CASE).errors, [])

    def test_context_beyond_scrub_keeps_generation(self):
        def reset(log):
            log.engine_reset()
        case = dict(PEER_CASE, scrub_contexts=7)
        self.assertEqual(run(written_generation_log(3, after_write=reset), case).errors, [])

    def test_reclaim_taken_at_rejected_frame(self):
        case = dict(PEER_CASE, peer_messages=PEER_CASE["peer_messages"] + [
            {"port": 2, "ctx": 7, "msgid": 202, "len": 256, "required": False}])
        self.assertEqual(run(reclaim_log(4), case).errors, [])
        checker = run(reclaim_log(3), case)
        self.assertFalse(checker.checks["segment source"], checker.errors)


RESET_CASE = {
    "first_window": 8,
    "net_log": True,
    "faults": [{"kind": "engine_reset"}],
    "host_messages": [
        {"port": 0, "target": 9, "msgid": 100, "len": 300},
        {"port": 0, "target": 9, "msgid": 101, "len": 1500},
        {"port": 0, "target": 9, "msgid": 102, "len": 512},
    ],
}


def engine_reset_log(after_reset=None, new_seq=0):
    """Message 101 is held at an engine reset, and 102 goes out after the context is written again."""
    log = Log()
    log.host_message(0, 9, 100, 300)
    log.host_message(0, 9, 101, 1500)
    log.sent(ref.CONNECT_DATA, 0, 9, 1, 0, 1000, 100, 0, 300, 1)
    log.ack(0, 9, 1, 0, 1300)
    log.completion(0, 9, 100, 300)
    log.sent(ref.DATA, 0, 9, 1, 0, 1300, 101, 0, 1280, 0)
    log.engine_reset()
    if after_reset is not None:
        after_reset(log)
    log.context_write(0, 9)
    log.host_message(0, 9, 102, 512)
    log.sent(ref.CONNECT_DATA, 0, 9, 1, 0, new_seq, 102, 0, 512, 1)
    log.ack(0, 9, 1, 0, (new_seq + 512) % ref.SEQ_MOD)
    log.completion(0, 9, 102, 512)
    return log.events


def timeout_log(resend_after_ack_ns):
    """Message 100 times out before its ack reaches the initiator, and the resend leaves later."""
    log = Log()
    log.host_message(0, 9, 100, 300)
    log.sent(ref.CONNECT_DATA, 0, 9, 1, 0, 1000, 100, 0, 300, 1)
    ack = log.ack(0, 9, 1, 0, 1300)
    log.completion(0, 9, 100, 300)
    resend = log.sent(ref.CONNECT_DATA, 0, 9, 1, 0, 1000, 100, 0, 300, 1)
    resend["t"] = ack["t"] + resend_after_ack_ns * 1000 + (ref.FRAME_OVERHEAD + 300) * ref.BYTE_PS
    log.time = resend["t"]
    log.host_message(0, 9, 101, 256)
    log.sent(ref.DATA, 0, 9, 1, 0, 1300, 101, 0, 256, 1)
    log.ack(0, 9, 1, 0, 1556)
    log.completion(0, 9, 101, 256)
    return log.events


LOOP_CASE = {
    "first_window": 8,
    "pairs": [[0, 9, 1, 12]],
    "faults": [{"kind": "engine_reset"}],
    "host_messages": [{"port": 0, "target": 9, "msgid": 100, "len": 512},
                      {"port": 0, "target": 9, "msgid": 101, "len": 512}],
}


def looped_reset_log(blocks_at_host, completed=True):
    """Message 100 loops from port 0 to port 1, and the engine resets after the sender saw it
    delivered (or while it was still held). Message 101 is held at the reset."""
    log = Log()
    log.host_message(0, 9, 100, 512)
    log.host_message(0, 9, 101, 512)
    for offset in range(0, 256 * blocks_at_host, 256):
        flags = (1 if offset == 0 else 0) | (2 if offset == 256 else 0)
        log.add("host", "rx_segment", ctx=12, port=1, flags=flags, msgid=100, offset=offset, len=256, seq=offset,
                conn=1, data=ref.pattern(100, offset, 256).hex())
    if completed:
        log.completion(0, 9, 100, 512)
    log.engine_reset()
    return log.events


class DeliveryAcrossResets(unittest.TestCase):
    def test_delivered_message_at_host(self):
        self.assertEqual(run(looped_reset_log(2), LOOP_CASE).errors, [])

    def test_delivered_message_lost_at_receiving_reset(self):
        for blocks in (0, 1):
            checker = run(looped_reset_log(blocks), LOOP_CASE)
            self.assertFalse(checker.checks["received bytes"], checker.errors)

    def test_held_message_needs_no_blocks(self):
        self.assertEqual(run(looped_reset_log(1, completed=False), LOOP_CASE).errors, [])


TIMEOUT_CASE = dict(CASE, host_messages=[{"port": 0, "target": 9, "msgid": 100, "len": 300},
                                         {"port": 0, "target": 9, "msgid": 101, "len": 256}], peer_messages=[])


class EngineResets(unittest.TestCase):
    def test_held_message_gets_no_completion(self):
        self.assertEqual(run(engine_reset_log(), RESET_CASE).errors, [])

    def test_held_message_completed_after_scrub(self):
        def late(log):
            log.completion(0, 9, 101, 1500)
        checker = run(engine_reset_log(late), RESET_CASE)
        self.assertFalse(checker.checks["completions"], checker.errors)

    def test_engine_reset_reason_never_posted(self):
        events = engine_reset_log()
        index = find(events, "error_record", code=7)
        events.insert(index, dict(events[index], ev="completion", msgid=101, target=9, port=0, status=1,
                                  reason=ref.REASON_ENGINE_RESET, len=1500, cycles=1000, t=events[index]["t"] - 1))
        checker = run(events, RESET_CASE)
        self.assertFalse(checker.checks["completions"], checker.errors)

    def test_held_message_expected_to_deliver(self):
        case = copy.deepcopy(RESET_CASE)
        case["host_messages"][1]["expect"] = ["delivered"]
        checker = run(engine_reset_log(), case)
        self.assertFalse(checker.checks["completions"], checker.errors)

    def test_held_message_sent_after_scrub(self):
        def resend(log):
            log.sent(ref.DATA, 0, 9, 1, 0, 2580, 101, 5, 220, 1)
        checker = run(engine_reset_log(resend), RESET_CASE)
        self.assertFalse(checker.checks["held buffer"], checker.errors)

    def test_context_write_starts_message_order_at_written_byte(self):
        events = engine_reset_log()
        self.assertTrue(run(events, RESET_CASE).checks["replay order"])
        checker = run(engine_reset_log(new_seq=2800), RESET_CASE)
        self.assertFalse(checker.checks["replay order"], checker.errors)

    def test_context_write_without_engine_reset(self):
        log = Log()
        log.host_message(0, 9, 100, 300)
        log.sent(ref.CONNECT_DATA, 0, 9, 1, 0, 1000, 100, 0, 300, 1)
        log.ack(0, 9, 1, 0, 1300)
        log.completion(0, 9, 100, 300)
        log.context_write(0, 9, nxt=77)
        log.host_message(0, 9, 101, 256)
        frame = log.sent(ref.CONNECT_DATA, 0, 9, 1, 0, 77, 101, 0, 256, 1)
        log.ack(0, 9, 1, 0, 333)
        log.completion(0, 9, 101, 256)
        self.assertEqual(run(log.events, TIMEOUT_CASE).errors, [])
        frame["seq"] = 1300
        self.assertFalse(run(log.events, TIMEOUT_CASE).checks["replay order"])


class LateFrames(unittest.TestCase):
    def test_timeout_resend_asked_before_the_ack(self):
        self.assertEqual(run(timeout_log(20_000), TIMEOUT_CASE).errors, [])

    def test_resend_long_after_the_ack(self):
        checker = run(timeout_log(ref.REQUEST_LAG_NS + 15_000), TIMEOUT_CASE)
        self.assertFalse(checker.checks["replay order"], checker.errors)
        self.assertFalse(checker.checks["held buffer"], checker.errors)

    def test_jump_after_core_reset(self):
        events = clean_log()
        index = find(events, "nic_tx", seq=1300)
        del events[index]
        self.assertFalse(run(events).checks["replay order"])
        reset = dict(events[index], ev="reg_write", src="host", addr=0x02, data=1, t=events[index]["t"] - 5_000_000)
        self.assertEqual(run(events[:index] + [reset] + events[index:]).errors, [])

    def test_core_reset_starts_time_again(self):
        events = clean_log()
        index = find(events, "completion", msgid=102)
        events[index] = dict(events[index], cycles=999)
        self.assertFalse(run(events).checks["time stamps"])
        events.insert(index, dict(events[index], t=events[index]["t"] - 1, ev="reg_write", addr=0x02, data=1))
        self.assertTrue(run(events).checks["time stamps"])


SCENARIO = """
# ports 0 and 1 paired, a remote peer on port 2
limit_us 1000
ready 600
ports
reg_write 0x0020 6
pair 0 9 1 12
peer 2 7 700
sram_flip 7 3 1 2
send 0 9 300
send 0 9 300 2 any
send 2 7 100 1 fail 3
load 0 9 1280 1
load 0 9 1280 0
wait_complete 800
expect_error_ctx 2 7
"""


def scenario_log(shapes, outcomes):
    log = Log()
    for index in (9, 12, 7):
        log.add("host", "reg_write", addr=0x48, data=index)
        log.add("host", "reg_write", addr=0x49, data=2)
    for msgid, (port, target, length) in enumerate(shapes, 1):
        log.host_message(port, target, msgid, length)
    for msgid, (port, target, length) in enumerate(shapes, 1):
        status, reason = outcomes[msgid - 1]
        log.completion(port, target, msgid, length, status, reason)
        if status == 0 and (port, target) == (0, 9):
            for offset in range(0, length, 256):
                size = min(256, length - offset)
                flags = (1 if offset == 0 else 0) | (2 if offset + size == length else 0)
                log.add("host", "rx_segment", ctx=12, port=1, flags=flags, msgid=msgid, offset=offset, len=size,
                        seq=offset, conn=1, data=ref.pattern(msgid, offset, size).hex())
    log.add("host", "error_record", code=2, port=2, ctx=7, detail=0, cycles=5, sec=0)
    return log.events


SHAPES = [(0, 9, 300), (0, 9, 300), (0, 9, 300), (2, 7, 100), (0, 9, 1280)]
OUTCOMES = [(0, 0), (0, 0), (1, 1), (1, 3), (0, 0)]


def check_scenario(events, text=SCENARIO):
    case = dict(ref.parse_scenario(text), net_log=False)
    case, errors = ref.bind_messages(case, events)
    checker = ref.Checker(ref.Prediction(case))
    for line in errors:
        checker.fail("messages sent", line)
    checker.run(events)
    return checker


class Scenarios(unittest.TestCase):
    def test_parse(self):
        case = ref.parse_scenario(SCENARIO)
        self.assertEqual(case["first_window"], 6)
        self.assertEqual(case["pairs"], [[0, 9, 1, 12]])
        self.assertEqual(case["peers"], [[2, 7]])
        self.assertEqual([t["expect"] for t in case["templates"]],
                         [["delivered"], ["any"], ["any"], ["failed:3"]])
        self.assertEqual(case["loads"], [{"port": 0, "target": 9, "len": 1280}])
        self.assertEqual(case["faults"], [{"kind": "ecc_double", "ctx": 7}])
        self.assertEqual(case["error_checks"], [["context", 2, 7]])

    def test_all_test_cases_parse(self):
        folder = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
        names = sorted(name for name in os.listdir(folder) if name.endswith(".txt")) if os.path.isdir(folder) else []
        for name in names:
            with open(os.path.join(folder, name)) as handle:
                ref.parse_scenario(handle.read())

    def test_binding_and_clean_log(self):
        checker = check_scenario(scenario_log(SHAPES, OUTCOMES))
        self.assertEqual(checker.errors, [])

    def test_send_never_made(self):
        checker = check_scenario(scenario_log(SHAPES[:2] + SHAPES[3:], OUTCOMES[:2] + OUTCOMES[3:]))
        self.assertFalse(checker.checks["messages sent"])

    def test_descriptor_not_in_case(self):
        checker = check_scenario(scenario_log(SHAPES + [(0, 9, 999)], OUTCOMES + [(0, 0)]))
        self.assertFalse(checker.checks["messages sent"])

    def test_wrong_reason(self):
        checker = check_scenario(scenario_log(SHAPES, OUTCOMES[:3] + [(1, 1)] + OUTCOMES[4:]))
        self.assertFalse(checker.checks["completions"])

    def test_delivered_message_missing_bytes(self):
        events = [e for e in scenario_log(SHAPES, OUTCOMES) if not (e["ev"] == "rx_segment" and e["msgid"] == 2)]
        self.assertFalse(check_scenario(events).checks["received bytes"])

    def test_unexpected_double_bit_record(self):
        text = SCENARIO.replace("sram_flip 7 3 1 2", "sram_flip 7 3 1")
        self.assertFalse(check_scenario(scenario_log(SHAPES, OUTCOMES), text).checks["error records"])

    def test_scrub_records_before_configuration_ignored(self):
        events = scenario_log(SHAPES, OUTCOMES)
        for index in (3000, 9):
            events.insert(0, dict(t=1, src="host", ev="error_record", code=2, port=0, ctx=index, detail=0, cycles=0,
                                  sec=0))
        self.assertEqual(check_scenario(events).errors, [])

    def test_record_after_configuration_counted(self):
        events = scenario_log(SHAPES, OUTCOMES)
        events.append(dict(t=events[-1]["t"] + 1, src="host", ev="error_record", code=2, port=0, ctx=9, detail=0,
                           cycles=0, sec=0))
        self.assertFalse(check_scenario(events).checks["error records"])

    def test_unknown_command_fails(self):
        with self.assertRaises(ValueError):
            ref.parse_scenario("sned 0 9 1\n")
        with self.assertRaises(ValueError):
            ref.parse_scenario("send 0 9\n")
        with self.assertRaises(ValueError):
            ref.parse_scenario("pair 0 x 1 2\n")


class CommandLine(unittest.TestCase):
    def run_main(self, case, lines):
        with tempfile.TemporaryDirectory() as folder:
            case_path = os.path.join(folder, "case.json")
            log_path = os.path.join(folder, "log.jsonl")
            with open(case_path, "w") as handle:
                json.dump(case, handle)
            with open(log_path, "w") as handle:
                handle.write("\n".join(lines) + "\n")
            output = io.StringIO()
            with redirect_stdout(output):
                status = ref.main([case_path, log_path])
        return status, output.getvalue()

    def test_clean_log_file(self):
        status, text = self.run_main(CASE, [json.dumps(event) for event in clean_log()])
        self.assertEqual(status, 0, text)
        self.assertIn(" passed, 0 failed", text)

    def test_unparsed_line_fails(self):
        lines = [json.dumps(event) for event in clean_log()]
        lines.insert(3, "{\"t\": 5, \"ev\": ")
        status, text = self.run_main(CASE, lines)
        self.assertEqual(status, 1)
        self.assertIn("0 passed, 1 failed", text)

    def test_prediction_report(self):
        lines = [json.loads(line) for line in ref.prediction_report(ref.Prediction(CASE))]
        self.assertIn({"kind": "completion", "port": 1, "msgid": 102, "target": 4, "len": 10,
                       "outcomes": ["delivered"]}, lines)
        segments = [line for line in lines if line["kind"] == "rx_segment" and line["msgid"] == 200]
        self.assertEqual([(line["offset"], line["len"]) for line in segments], [(0, 256), (256, 256), (512, 88)])

    def test_empty_log_fails(self):
        status, _ = self.run_main(copy.deepcopy(CASE), [])
        self.assertEqual(status, 1)


if __name__ == "__main__":
    unittest.main(verbosity=1)
