import os
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tmx_model as tmx


# CRC AND FLITS
def test_crc_known_answers():
    assert tmx.crc16_bytes(b"123456789") == 0x29B1
    assert tmx.crc16_bytes(b"") == 0xFFFF
    assert tmx.crc16(0, 112) == tmx.crc16_bytes(bytes(14))


def test_flit_round_trip():
    payload = tmx.payload_from_bytes(range(0x10, 0x1C))
    flit = tmx.pack_flit(tmx.DATA, 0xA7, payload)
    assert flit >> 120 == tmx.DATA
    assert (flit >> 112) & 0xFF == 0xA7
    assert (flit >> 16) & 0xFF == 0x10
    assert (flit >> (16 + 8 * 11)) & 0xFF == 0x1B
    fields = tmx.unpack_flit(flit)
    assert fields == {"good": True, "type": tmx.DATA, "seq": 0xA7, "payload": payload}


def test_every_single_bit_error_is_caught():
    flit = tmx.pack_flit(tmx.IDLE, 3)
    for bit in range(128):
        assert not tmx.unpack_flit(flit ^ (1 << bit))["good"]


def test_unknown_type_with_good_crc_is_an_error():
    head = (0x77 << 104) | (5 << 96)
    assert not tmx.unpack_flit((head << 16) | tmx.crc16(head))["good"]


def test_all_zero_lane_words_are_not_a_flit():
    assert not tmx.unpack_flit(0)["good"]


def test_train_flit_and_lane_markers():
    for aligned in (False, True):
        flit = tmx.train_flit(aligned)
        fields = tmx.unpack_flit(flit)
        assert fields["good"] and fields["type"] == tmx.TRAIN
        assert fields["seq"] == int(aligned)
        assert fields["payload"] == tmx.TRAIN_MARKER
        for lane, word in enumerate(tmx.lanes(flit)):
            assert tmx.train_marker_match(lane, word)
    assert tmx.join_lanes(tmx.lanes(tmx.train_flit(True))) == tmx.train_flit(True)
    idle_lanes = tmx.lanes(tmx.pack_flit(tmx.IDLE, 0))
    assert not tmx.train_marker_match(3, idle_lanes[3])


def test_sequence_compare():
    assert tmx.seq_compare(10, 10) == "in_order"
    assert tmx.seq_compare(11, 10) == "newer"
    assert tmx.seq_compare(10 + 127, 10) == "newer"
    assert tmx.seq_compare(10 + 128, 10) == "older"
    assert tmx.seq_compare(9, 10) == "older"
    assert tmx.seq_compare(2, 250) == "newer"


# SCHEDULE, GATHER AND SCATTER
def test_schedule_word_fields():
    word = tmx.make_schedule_word(range(12), [11 - j for j in range(12)],
                                  [j % 2 for j in range(12)], 0xA5)
    fields = tmx.split_schedule_word(word)
    assert fields["gather"] == list(range(12))
    assert fields["scatter"] == [11 - j for j in range(12)]
    assert fields["enable"] == [j % 2 for j in range(12)]
    assert fields["flags"] == 0xA5
    assert (word >> 60) & 0xF == 11


def test_gather_picks_net_bus_bytes():
    net_bus = sum(g << (8 * g) for g in range(32))
    word = tmx.make_schedule_word([31 - k for k in range(12)], [0] * 12, [1] * 12)
    assert tmx.payload_bytes(tmx.gather(word, net_bus)) == [31 - k for k in range(12)]


def test_scatter_enables_and_out_of_range_selects():
    payload = tmx.payload_from_bytes([0x80 + k for k in range(12)])
    selects = [3, 12, 15, 0, 11, 5, 5, 7, 1, 2, 4, 6]
    enables = [1, 1, 1, 0, 1, 1, 1, 1, 1, 1, 1, 1]
    out = tmx.scatter(tmx.make_schedule_word([0] * 12, selects, enables), payload)
    expected = [0x83, 0, 0, 0, 0x8B, 0x85, 0x85, 0x87, 0x81, 0x82, 0x84, 0x86]
    assert tmx.payload_bytes(out) == expected


# WORKLOAD
def test_workload_schedule_formula():
    fields = tmx.split_schedule_word(tmx.workload_schedule(2, 9))
    assert fields["gather"][0] == (45 + 6) % 32
    assert fields["gather"][3] == (45 + 6 + 21) % 32
    assert fields["scatter"][2] == (9 + 2 + 10) % 12
    assert fields["enable"][3] == 0          # (9 + 3 + 2) mod 7 == 0
    assert fields["flags"] == 9 + 32


def test_first_workload_word_by_hand():
    # Port 0, token 0: partner port 1 gathers gsel_k = 3 + 7k of byte g = 13g + 5
    gathered = [(13 * ((3 + 7 * k) % 32) + 5) % 256 for k in range(12)]
    expected = []
    for j in range(12):
        select = (5 * j) % 12
        expected.append(0 if j % 7 == 0 else gathered[select])
    assert tmx.payload_bytes(tmx.workload_net_out(0, 0)) == expected


def test_vectors_file_format():
    with tempfile.TemporaryDirectory() as directory:
        tmx.write_vectors(directory, words=70)
        for port in range(4):
            with open(os.path.join(directory, f"workload_q{port}.hex")) as handle:
                lines = handle.read().splitlines()
            assert len(lines) == 70
            assert all(len(line) == 24 for line in lines)
            assert int(lines[65], 16) == tmx.workload_net_out(port, 65)


def test_committed_vectors_match_the_model():
    directory = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tb", "vectors")
    path = os.path.join(directory, "workload_q3.hex")
    if not os.path.exists(path):
        raise AssertionError("tb/vectors/workload_q3.hex is missing, run make vectors")
    with open(path) as handle:
        lines = handle.read().splitlines()
    assert len(lines) == tmx.VECTOR_WORDS
    for index in (0, 1, 63, 64, 1000, 2047):
        assert int(lines[index], 16) == tmx.workload_net_out(3, index)


# LINK
def payload_list(count):
    return [tmx.payload_from_bytes([(i * 7 + k) % 256 for k in range(12)]) for i in range(count)]


# The first port in DATA counts the zero words between its partner's TRAIN
# flits as CRC errors, so tests clear the counter after training.
def trained_pair(latency=(6, 6)):
    ports = (tmx.LinkPort("a"), tmx.LinkPort("b"))
    channels = (tmx.Channel(latency[0]), tmx.Channel(latency[1]))
    tmx.run_link(200, ports=ports, channels=channels)
    assert all(port.link_up for port in ports)
    return ports, channels


def run_with_errors(errors, count=40, latency=(6, 6), cycles=700):
    ports, channels = trained_pair(latency)
    for port in ports:
        port.receiver.crc_errors = 0
    shifted = [[channels[side].sent + n for n in errors[side]] for side in (0, 1)]
    for side in (0, 1):
        for number in shifted[side]:
            channels[side].corrupt(number)
    payloads = payload_list(count)
    tmx.run_link(cycles, payloads, ports=ports, channels=channels)
    return ports, payloads


def test_training_and_clean_transfer():
    ports, payloads = run_with_errors(((), ()))
    for port in ports:
        assert port.accepted == payloads
        assert port.restarts == 0


def test_single_error_is_replayed():
    ports, payloads = run_with_errors(((5,), ()))
    assert ports[1].accepted == payloads
    assert ports[1].receiver.crc_errors == 1


def test_errors_in_both_directions_within_one_round_trip():
    ports, payloads = run_with_errors(((5,), (7,)))
    assert ports[0].accepted == payloads and ports[1].accepted == payloads


def test_corrupted_replay_flit_is_retried_by_the_timer():
    # Port b's error at flit 5 makes it send a REPLAY; its flit 7 is that REPLAY
    ports, payloads = run_with_errors(((5,), (6, 7, 8)))
    assert ports[1].accepted == payloads
    assert ports[0].accepted == payloads
    assert all(port.restarts == 0 for port in ports)


def test_error_on_idle_without_payloads_ends_the_wait():
    ports, channels = trained_pair()
    ports[1].receiver.crc_errors = 0
    channels[0].corrupt(channels[0].sent + 3)
    tmx.run_link(300, ports=ports, channels=channels)
    assert ports[1].receiver.crc_errors == 1
    assert not ports[1].receiver.waiting
    assert ports[0].transmitter.walk is None and ports[0].restarts == 0


def test_restart_of_one_end_retrains_both():
    ports, channels = trained_pair()
    payloads = payload_list(30)
    tmx.run_link(60, payloads[:10], ports=ports, channels=channels)
    ports[0].enter_train()
    tmx.run_link(400, ports=ports, channels=channels)
    assert all(port.link_up for port in ports)
    assert ports[1].restarts == 1
    assert ports[0].transmitter.next == 0 and ports[1].receiver.expected == 0
    before = len(ports[1].accepted)
    tmx.run_link(200, payloads[10:], ports=ports, channels=channels)
    assert ports[1].accepted[before:] == payloads[10:]


def restart_after_training(delay, guard):
    """Port b restarts delay cycles after it enters DATA, with late TRAIN copies
    of the handshake still on a 20-cycle link."""
    saved = tmx.RESTART_GUARD_CYCLES
    tmx.RESTART_GUARD_CYCLES = guard
    try:
        ports = (tmx.LinkPort("a"), tmx.LinkPort("b"))
        channels = (tmx.Channel(20), tmx.Channel(20))
        up_at = None
        for cycle in range(800):
            outgoing = [port.send() for port in ports]
            arriving = [channels[side].step(outgoing[side]) for side in (0, 1)]
            ports[1].receive(arriving[0])
            ports[0].receive(arriving[1])
            if ports[1].link_up and up_at is None:
                up_at = cycle
            if up_at is not None and cycle == up_at + delay:
                ports[1].enter_train()
        return ports
    finally:
        tmx.RESTART_GUARD_CYCLES = saved


def test_restart_guard_ignores_old_train_flits():
    for delay in range(0, 40, 2):
        ports = restart_after_training(delay, tmx.RESTART_GUARD_CYCLES)
        assert all(port.link_up for port in ports)
        assert [port.restarts for port in ports] == [1, 1]
    # Without the guard the same cases restart forever or leave port a untrained
    outcomes = [restart_after_training(delay, 0) for delay in range(0, 40, 2)]
    assert any(not all(port.link_up for port in ports) or ports[0].restarts != ports[1].restarts
               for ports in outcomes)


def test_receiver_rules():
    receiver = tmx.Receiver()
    good = lambda kind, seq, payload=0: tmx.unpack_flit(tmx.pack_flit(kind, seq, payload))
    assert receiver.receive(good(tmx.DATA, 0, 9)) == {"accept": 9}
    assert receiver.receive(good(tmx.DATA, 0)) == {}
    assert receiver.receive(good(tmx.DATA, 3)) == {"replay_request": 1}
    assert receiver.waiting
    assert receiver.receive(good(tmx.DATA, 4)) == {}
    assert receiver.receive(good(tmx.REPLAY, 7)) == {"replay": 7}
    assert receiver.receive(good(tmx.IDLE, 1)) == {}
    assert not receiver.waiting
    assert receiver.receive(good(tmx.IDLE, 2)) == {"replay_request": 1}
    assert receiver.receive(tmx.unpack_flit(tmx.train_flit(True))) == {}
    assert receiver.receive(tmx.unpack_flit(tmx.train_flit(False))) == {"restart": True}


def test_link_fails_after_the_last_try():
    receiver = tmx.Receiver()
    receiver.receive(tmx.unpack_flit(0))
    requests = 0
    for _ in range(tmx.RETRY_CYCLES * tmx.MAX_TRIES):
        actions = receiver.tick()
        requests += "replay_request" in actions
        if actions.get("restart"):
            break
    assert receiver.failed and requests == tmx.MAX_TRIES - 1


def test_replay_of_next_needs_no_resend():
    transmitter = tmx.Transmitter()
    transmitter.fifo.extend([1, 2])
    transmitter.send()
    transmitter.send()
    transmitter.decode_replay(2)
    assert transmitter.walk is None
    transmitter.decode_replay(0)
    assert [tmx.unpack_flit(transmitter.send())["seq"] for _ in range(3)] == [0, 1, 2]


def test_replay_flit_goes_ahead_of_a_resend_and_the_walk_keeps_its_order():
    transmitter = tmx.Transmitter()
    transmitter.fifo.extend([1, 2, 3])
    for _ in range(3):
        transmitter.send()
    transmitter.decode_replay(1)
    first = tmx.unpack_flit(transmitter.send())
    transmitter.replay_request = 9
    flits = [tmx.unpack_flit(transmitter.send()) for _ in range(3)]
    assert (first["type"], first["seq"]) == (tmx.DATA, 1)
    assert [(flit["type"], flit["seq"]) for flit in flits] == [
        (tmx.REPLAY, 9), (tmx.DATA, 2), (tmx.IDLE, 3)]


# SCATTER PAIRING AND FREEZE
def test_scatter_pairs_in_order_and_checks_depths():
    unit = tmx.ScatterUnit(queue_depth=2, buffer_depth=2, queue_limit=2)
    assert unit.step() is None
    unit.push_payload(tmx.payload_from_bytes(range(12)))
    unit.push_fields(tmx.scatter_fields(tmx.make_schedule_word([0] * 12, range(12), [1] * 12)))
    assert tmx.payload_bytes(unit.step()) == list(range(12))
    unit.push_fields(0)
    unit.push_fields(0)
    assert unit.local_freeze
    unit.push_fields(0)
    assert unit.failed == "scatter queue overflow"


def test_freeze_stage():
    assert tmx.freeze_stage([0, 0, 0, 0], run=True, aborted=False, hold_in_q=False) == (0, 0)
    assert tmx.freeze_stage([0, 2, 0, 0], run=True, aborted=False, hold_in_q=False) == (0, 1)
    assert tmx.freeze_stage([0, 0, 1, 0], run=True, aborted=False, hold_in_q=False) == (1, 1)
    # hold_in never reaches hold_out, so the network echo cannot hold itself
    assert tmx.freeze_stage([0, 0, 0, 0], run=True, aborted=False, hold_in_q=True) == (0, 1)
    assert tmx.freeze_stage([0, 0, 0, 0], run=False, aborted=False, hold_in_q=False) == (1, 1)


def test_freeze_request_bits():
    port = tmx.LinkPort()
    assert port.freeze_request() == 1
    assert port.freeze_request(enable=False) == 0
    port._enter_data()
    assert port.freeze_request(queue_count=34) == 2
    port.receiver.waiting = True
    assert port.freeze_request() == 1
    port.receiver.waiting = False
    port.transmitter.fifo.append(5)
    port.transmitter.send()
    port.transmitter.decode_replay(0)
    assert port.freeze_request() == 1
    port.transmitter.send()
    assert port.freeze_request() == 0


def main():
    tests = [(name, value) for name, value in sorted(globals().items())
             if name.startswith("test_") and callable(value)]
    failed = 0
    for name, test in tests:
        try:
            test()
            print(f"PASS {name}")
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {error!r}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
