import sys
from pathlib import Path

import numpy as np
import pytest

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent))
sys.path.insert(0, str(HERE))

import gen_cases  # noqa: E402
from gen_cases import Plan, run_model, sector_lengths  # noqa: E402
from model import channel  # noqa: E402
from model.wqm_model import (ADDR, CTRL_ENABLE, CTRL_HOLD, CTRL_POLICY, TRELLIS, WEIGHT_BASE, Model,  # noqa: E402
                             Trellis, Viterbi)


def session_plan(name="probe", delay=200, offset=5, phase=0, sigma=channel.SIGMA, sectors=3, seed=3,
                 kinds=None, cycles=None):
    total = cycles or 400 + sectors * 2100 + delay // 2 + 600
    plan = Plan(name, total, delay=delay, offset=offset, phase=phase, seed=seed, sigma=sigma)
    numbers = [0x100 + k for k in range(sectors)]
    found = plan.session(200, sector_lengths(plan.rng, sectors), numbers, kinds)
    return plan, found


def test_trellis_has_six_states_and_pr1221_levels():
    assert sorted(TRELLIS.branches) == [0, 1, 3, 4, 6, 7]
    for ns, branches in TRELLIS.branches.items():
        assert 1 <= len(branches) <= 4
        for ps, level, pair in branches:
            assert level in (-48, -32, -16, 0, 16, 32, 48)
            assert ps in Trellis.STATES
            assert ns & 1 == ps >> 2 & 1


def test_noise_free_detection_is_error_free():
    plan, _ = session_plan(sigma=0.0)
    res, _, _ = run_model(plan)
    assert res.reg_value("MISMATCHES", plan.cycles) == 0
    evaluated = [e for e in res.events if e.edge and e.evaluated]
    assert evaluated
    assert all(e.bin != 0 for e in evaluated)


def test_default_channel_is_nearly_error_free_and_margins_spread():
    plan, _ = session_plan(sectors=4)
    res, _, _ = run_model(plan)
    edges = [e for e in res.events if e.edge and e.evaluated]
    bins = np.bincount([e.bin for e in edges], minlength=8)
    assert bins[0] <= len(edges) // 500
    assert np.count_nonzero(bins[1:] > len(edges) // 50) >= 5


@pytest.mark.parametrize("delay,offset,phase", [(64, 0, 0), (64, 13, 1), (1001, 11, 0), (300, 31, 1),
                                                (16256, 17, 0)])
def test_lock_found_at_the_planted_offset(delay, offset, phase):
    plan, _ = session_plan(delay=delay, offset=offset, phase=phase, sectors=2)
    res, _, _ = run_model(plan)
    acq = res.acquisitions[0]
    assert acq["kind"] == "new"
    assert acq["offset"] == offset
    assert acq["minimum"] == 0
    status = res.reg_value("STATUS", plan.cycles)
    assert status & 0x7F == 0x3 | offset << 2


def test_second_session_confirms_the_kept_offset():
    plan = Plan("confirm", 14000, delay=400, offset=9, seed=4)
    first = plan.session(200, [2060, 2060], [1, 2])
    plan.session(first[-1]["start"] + 2060 + 2100, [2060, 2060], [3, 4])
    res, _, _ = run_model(plan)
    assert [a["kind"] for a in res.acquisitions] == ["new", "confirm"]
    evaluated = {s.number: s.evaluated for s in res.sectors}
    assert evaluated == {1: False, 2: True, 3: True, 4: True}


def test_pause_and_counter_latencies_within_bounds():
    plan, _ = session_plan(sectors=3)
    plan.cfg = [(a, 0 if a == ADDR["THRESHOLD"] else d) for a, d in plan.cfg]
    res, _, _ = run_model(plan)
    assert len(res.pauses) == 3
    for pause in res.pauses:
        assert pause.cycle - pause.event_cycle == 4
        assert pause.cycle - pause.event_cycle <= 8
    completions = res.regs["COMPLETIONS"][1:]
    lasts = sorted(e.cycle for e in res.events if e.last and e.evaluated)
    assert [c for c, _ in completions] == [t + 5 for t in lasts]


def test_release_cycle_follows_the_bit_and_defers_at_a_fall():
    plan, found = session_plan(delay=64, offset=13, phase=1, sectors=2)
    end = found[-1]["start"] + found[-1]["length"]
    plan.set_bits(2 * end - 6, np.array([0, 0, 0, 1, 1, 0], dtype=np.uint8))
    res, _, _ = run_model(plan)
    deferred = 0
    for e in res.events:
        base = e.bit // 2 + 6
        assert e.cycle in (base, base + 1)
        deferred += e.cycle == base + 1
    assert deferred == 1
    last = [e for e in res.events if e.last][-1]
    assert last.cycle == last.bit // 2 + 7
    assert last.edge_bit == last.bit - 1


def test_back_to_back_hits_count_every_edge():
    plan, _ = session_plan(sigma=0.0, sectors=3, kinds=["random", "random", "2t"])
    res, _, _ = run_model(plan)
    sector = [s for s in res.sectors if s.number == 0x102][0]
    table = res.table_at(sector.last_event_cycle + 1)
    edges = [e for e in res.events if e.sector == 0x102 and e.edge]
    for t in (0, 1):
        assert sum(table[t].values()) == sum(1 for e in edges if e.table == t)
    assert max(table[0].values()) > 1000
    assert max(table[0], key=table[0].get) >> 3 == 0


def test_one_bit_run_is_filtered_and_flagged():
    plan, found = session_plan(sectors=3)
    plan.inject_short_run(2 * found[2]["start"] + 500)
    res, _, _ = run_model(plan)
    sector = [s for s in res.sectors if s.number == 0x102][0]
    assert sector.replaced and not sector.evaluated
    assert res.reg_value("ERROR", plan.cycles) == 2


def test_boundary_spacing_of_2048_cycles():
    plan = Plan("spacing", 9000, delay=100, offset=3, seed=5)
    plan.session(200, [2048, 2047, 2060], [1, 2, 3])
    res, _, _ = run_model(plan)
    assert [(b["cycle"], b["kind"]) for b in res.boundaries] == [(200, "sync"), (2248, "sync"), (6355, "fall")]
    assert res.reg_value("ERROR", plan.cycles) & 1
    sectors = {s.number: s for s in res.sectors}
    assert sorted(sectors) == [1, 2]
    assert sectors[2].broken and not sectors[2].evaluated


def test_offset_change_can_cut_a_run_to_one_bit():
    # the aligned stream jumps by the new offset inside the session, which the run filter sees as a 1T run
    plan = Plan("spacing", 9000, delay=100, offset=3, seed=5)
    plan.session(200, [2060, 2060], [1, 2])
    res, _, _ = run_model(plan)
    switch = res.acquisitions[0]["pair"]
    assert [c for _, c in res.run_errors] == [switch + 3]
    assert res.reg_value("ERROR", plan.cycles) == 2


def test_hold_keeps_the_completed_buffer_and_counts_drops():
    plan, found = session_plan(sectors=4)
    res, _, _ = run_model(plan)
    done = [s for s in res.sectors if s.number == 0x101][0].last_event_cycle + 5
    plan.write(done + 50, ADDR["CTRL"], plan.ctrl | CTRL_HOLD)
    res, _, _ = run_model(plan)
    later = [s for s in res.sectors if s.number == 0x103][0].last_event_cycle + 10
    assert res.table_at(done) == res.table_at(later)
    assert res.reg_value("DROPPED", later) == 2
    assert res.reg_value("COMPLETED_SECTOR", later) == 0x101


def test_unevaluated_sector_pauses_only_under_policy():
    plan, found = session_plan(sectors=2)
    plan.ctrl = CTRL_ENABLE
    res, _, _ = run_model(plan)
    assert res.pauses == []
    assert res.reg_value("UNEVALUATED", plan.cycles) == 1
    plan.ctrl = CTRL_ENABLE | CTRL_POLICY
    res, _, _ = run_model(plan)
    assert [p.sector for p in res.pauses] == [0x100]


def test_detector_state_before_the_stimulus_does_not_depend_on_enable_time():
    plan, _ = session_plan(sectors=1)
    states = []
    for enable in (-2000, -900, -250):
        order, _ = gen_cases.windows(plan)
        writes = gen_cases.model_writes(order, "early")
        writes = [w if w[1] != ADDR["CTRL"] else (enable, w[1], w[2]) for w in writes]
        res = Model(gen_cases.stimulus(plan), writes).run()
        (pm, surv), g_hist, x_pipe, out_pipe = res.steady_state
        relative = tuple((p - pm[0]) % 1024 for p in pm)
        states.append((relative, surv, g_hist, x_pipe, out_pipe))
    assert states[0] == states[1] == states[2]


def test_equalizer_meets_the_target_without_noise():
    rng = np.random.default_rng(9)
    bits = channel.random_runs(rng, 4000)
    ch = channel.Channel(delay_bits=0, phase=1, sigma=0.0)
    adc0, adc1 = ch.samples(bits, 2000)
    coef = channel.design_equalizer()
    g = [max(-128, min(127, ((int(u) - channel.DC) * channel.GAIN + 32) >> 6)) for u in adc1]
    worst = 0
    for s in range(20, 1990):
        acc = sum(coef[i] * g[s - i] for i in range(len(coef)))
        x = max(-128, min(127, (acc + 32) >> 6))
        k = 2 * s + 1 - 8
        y = int(bits[k]) + 2 * int(bits[k - 1]) + 2 * int(bits[k - 2]) + int(bits[k - 3])
        worst = max(worst, abs(x - (16 * y - 48)))
    assert worst <= 4


def test_viterbi_tie_goes_to_the_lower_state():
    vit = Viterbi()
    pair = vit.step(-48)
    assert pair == 0
    assert vit.pm[0] == 0


def test_last_edge_after_the_sync_keeps_its_sector():
    plan, found = session_plan(sectors=3)
    sync = 2 * found[1]["start"]
    plan.set_bits(sync - 8, np.array([0, 0, 1, 1] + [0] * 14, dtype=np.uint8))
    res, _, _ = run_model(plan)
    shift = plan.delay + plan.offset
    last = [e for e in res.events if e.last and e.sector == 0x100][0]
    assert last.edge and last.table == 1
    assert last.edge_bit == sync - 4 + shift
    assert last.bit == last.edge_bit + 8
    assert not last.evaluated
    assert last.cycle == last.bit // 2 + 6
    first_next = [e for e in res.events if e.sector == 0x101][0]
    assert first_next.tag != last.tag


def test_score_equal_to_threshold_is_not_paused():
    plan, _ = session_plan(sectors=3, sigma=6.0)
    res, _, _ = run_model(plan)
    score = [s.score for s in res.sectors if s.number == 0x101][0]
    assert score > 0
    for threshold, paused in ((score, False), (score - 1, True)):
        plan.cfg = [(a, threshold if a == ADDR["THRESHOLD"] else d) for a, d in plan.cfg]
        res, _, _ = run_model(plan)
        assert (0x101 in [p.sector for p in res.pauses]) == paused


def test_unwritten_marks_read_back_as_space():
    plan, found = session_plan(sectors=2)
    first = 2 * found[0]["start"] + 1200
    plan.set_bits(first, np.ones(40, dtype=np.uint8))
    plan.unwrite(first, first + 40)
    res, _, _ = run_model(plan)
    lo, det = res.detected[0]
    shift = plan.delay + plan.offset
    middle = [(det[(m >> 1) - lo] >> (1 - m % 2)) & 1 for m in range(first + 8 + shift, first + 32 + shift)]
    assert middle == [0] * 24


def test_weight_write_reaches_an_event_performed_in_its_cycle():
    plan, _ = session_plan(sectors=3)
    plan.cfg = [(a, 0xFF if a == ADDR["MASK"] else d) for a, d in plan.cfg]
    res, order, stim = run_model(plan)
    words = {e.cycle: (64 * e.table + e.cls) // 4 for e in res.events if e.edge}
    event = [e for e in res.events if e.sector == 0x101 and e.edge and e.evaluated
             and words.get(e.cycle + 1) != words[e.cycle]][50]
    index = 64 * event.table + event.cls
    base = gen_cases.model_writes(order, "early")
    scores = []
    # a write performed in cycle p is seen from cycle p + 1
    for performed in (event.cycle, event.cycle + 1):
        write = (performed + 1, WEIGHT_BASE + 4 * (index // 4), 0xFFFFFFFF)
        result = Model(stim, base + [write], tail=plan.tail).run()
        scores.append([s.score for s in result.sectors if s.number == 0x101][0])
    old = gen_cases.weights()[index // 4] >> (8 * (index % 4)) & 0xFF
    assert scores[0] - scores[1] == 0xFF - old


def test_table_read_returns_the_buffer_completed_after_it_is_performed():
    plan, _ = session_plan(sigma=0.0, sectors=3)
    res, _, _ = run_model(plan)
    swap = [e.cycle for e in res.events if e.last and e.sector == 0x101][0]
    old = res.table_at(swap)[0]
    new = res.table_at(swap + 1)[0]
    addr = [a for a in new if new[a] != old.get(a, 0)][0]
    values = []
    for performed in (swap - 2, swap - 1, swap, swap + 3):
        cmd = gen_cases.Command(gen_cases.OP_READ, performed - gen_cases.PERFORM_AFTER, 0x1000 + 4 * addr,
                                what=("table", 0, addr), phase=True)
        cmd.perform = performed
        cmd.window = (performed, performed)
        values.append(gen_cases.resolve(plan, cmd, res))
    assert values == [old.get(addr, 0)] * 2 + [new[addr]] * 2


def test_boundary_due_at_a_delay_write_keeps_the_old_parity():
    plan = Plan("parity", 12000, delay=201, offset=0, seed=6)
    case = gen_cases.parity_write(plan, 200, 201, 200, "fall", [1, 2])
    plan.session(case["end"] + 2100, [2060, 2060], [3, 4])
    res, _, _ = run_model(plan)
    sectors = {s.number: s for s in res.sectors}
    assert sectors[2].end_bit == 2 * case["due"] + 1
    assert sectors[2].evaluated
    assert [(a["kind"], a["offset"]) for a in res.acquisitions] == [("new", 0), ("new", 1)]
    assert [s.number for s in res.sectors if s.evaluated] == [2, 4]


def test_boundary_placed_after_the_flush_is_dropped():
    # at offset 1 an odd delay puts the sync before aligned bit 2(w + 1), where the flush acts
    plan = Plan("parity", 10000, delay=201, offset=1, seed=7)
    case = gen_cases.parity_write(plan, 200, 201, 200, "sync", [1, 2, 3])
    res, _, _ = run_model(plan)
    sectors = {s.number: s for s in res.sectors}
    assert sorted(sectors) == [1, 2]
    assert sectors[2].end_bit == 2 * case["due"] + 2
    assert not sectors[2].evaluated
    assert [p.sector for p in res.pauses] == [1, 2]
    assert res.reg_value("ERROR", plan.cycles) & 4


def test_flush_after_a_sync_releases_the_older_held_edge_first():
    plan = Plan("parity", 10000, delay=200, offset=1, seed=7)
    case = gen_cases.parity_write(plan, 200, 200, 199, "sync", [1, 2, 3])
    res, _, _ = run_model(plan)
    sectors = {s.number: s for s in res.sectors}
    assert sectors[2].end_bit == 2 * case["due"] + 1
    assert sectors[2].evaluated and not sectors[3].evaluated
    assert [p.sector for p in res.pauses] == [1, 3]
    held, token = [e for e in res.events if e.last and e.sector in (2, 3)]
    assert held.edge and held.sector == 2 and held.bit == 2 * case["due"] + 2
    assert not token.edge and token.sector == 3 and token.cycle == held.cycle + 1


def test_window_just_after_a_delay_change_is_not_modelled():
    plan = Plan("parity", 9000, delay=200, offset=3, seed=8)
    first = plan.session(200, [2060], [1])
    end = first[0]["start"] + first[0]["length"]
    plan.session(end + 2100, [2060], [2])
    order, _ = gen_cases.windows(plan)
    writes = gen_cases.model_writes(order, "early")
    stim = gen_cases.stimulus(plan)
    # the second sync reaches the aligner 33 cycles after the write that sets DELAY to 64
    with pytest.raises(NotImplementedError, match="34 cycles"):
        Model(stim, writes + [(end + 2099, ADDR["DELAY"], 64)], tail=plan.tail).run()
    Model(stim, writes + [(end + 2099 - 40, ADDR["DELAY"], 64)], tail=plan.tail).run()


def test_second_flush_with_the_session_open_at_the_ports_sets_flush_error():
    plan = Plan("parity", 14000, delay=201, offset=0, seed=9)
    first = plan.session(200, [2060], [1])
    end = first[0]["start"] + first[0]["length"]
    plan.write(end + 200, ADDR["DELAY"], 201, what="idle flush")
    second = plan.session(end + 2100, [2060, 2060], [2, 3])
    plan.write(second[1]["start"] + 200, ADDR["DELAY"], 201, what="open flush")
    res, _, _ = run_model(plan)
    assert res.reg_value("ERROR", second[0]["start"]) & 4 == 0
    assert res.reg_value("ERROR", second[1]["start"] + 400) & 4
