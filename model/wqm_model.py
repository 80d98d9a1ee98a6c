import bisect
from dataclasses import dataclass, field

import numpy as np

EQ_TAPS = 9
SECTOR_SPACING = 2048
FIFO_DEPTH = 8
ACQ_BITS = 1024
ACQ_SKIP = 32
OFFSETS = 32
ALL_ONES = 0xFFFFFFFF

FRONTEND_LATENCY = 7
DETECTOR_LATENCY = 18
ALIGN_LATENCY = 2
MARGIN_LATENCY = 4

ADDR = {
    "ID": 0x000,
    "CTRL": 0x004,
    "STATUS": 0x008,
    "ERROR": 0x00C,
    "DELAY": 0x010,
    "ACQ_THRESHOLD": 0x014,
    "ACQ_MIN": 0x018,
    "MISMATCHES": 0x01C,
    "ADC_OFFSET": 0x020,
    "GAIN": 0x024,
    "MASK": 0x028,
    "THRESHOLD": 0x02C,
    "COMPLETED_SECTOR": 0x030,
    "COMPLETIONS": 0x034,
    "DROPPED": 0x038,
    "UNEVALUATED": 0x03C,
}
BIN_TH_BASE = 0x040
COEF_BASE = 0x080
WEIGHT_BASE = 0x100
LEAD_TABLE = 0x1000
TRAIL_TABLE = 0x1800
ID_VALUE = 0x57514D01

STATUS_REGS = ("STATUS", "ERROR", "ACQ_MIN", "MISMATCHES", "COMPLETED_SECTOR", "COMPLETIONS",
               "DROPPED", "UNEVALUATED")

CTRL_ENABLE = 1
CTRL_PHASE = 2
CTRL_POLICY = 4
CTRL_HOLD = 8


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat8(value):
    return max(-128, min(127, value))


def config_reset():
    regs = {
        ADDR["CTRL"]: 0x4,
        ADDR["DELAY"]: 64,
        ADDR["ACQ_THRESHOLD"]: 64,
        ADDR["ADC_OFFSET"]: 128,
        ADDR["GAIN"]: 64,
        ADDR["MASK"]: 0x03,
        ADDR["THRESHOLD"]: ALL_ONES,
    }
    for k in range(1, 7):
        regs[BIN_TH_BASE + 4 * (k - 1)] = 8 * k
    for i in range(EQ_TAPS):
        regs[COEF_BASE + 4 * i] = 64 if i == EQ_TAPS // 2 else 0
    for w in range(32):
        regs[WEIGHT_BASE + 4 * w] = 0
    return regs


CONFIG_MASK = {ADDR["CTRL"]: 0xF, ADDR["DELAY"]: 0x3FFF, ADDR["ACQ_THRESHOLD"]: 0x7FF,
               ADDR["ADC_OFFSET"]: 0xFF, ADDR["GAIN"]: 0xFF, ADDR["MASK"]: 0xFF,
               ADDR["THRESHOLD"]: ALL_ONES}
for _k in range(6):
    CONFIG_MASK[BIN_TH_BASE + 4 * _k] = 0x3FF
for _i in range(EQ_TAPS):
    CONFIG_MASK[COEF_BASE + 4 * _i] = 0xFF
for _w in range(32):
    CONFIG_MASK[WEIGHT_BASE + 4 * _w] = ALL_ONES


def decode_access(write, addr, data=0):
    """Outcome of one APB access at the register map: (kind, pslverr)."""
    addr &= 0x1FFC
    if addr >= LEAD_TABLE:
        return ("table", write)
    if addr in CONFIG_MASK:
        if write and addr == ADDR["DELAY"] and not 64 <= data <= 16256:
            return ("config", True)
        return ("config", False)
    if addr == ADDR["ERROR"]:
        return ("error", False)
    if addr in (ADDR["ID"],) or addr in [ADDR[name] for name in STATUS_REGS]:
        return ("status", write)
    return ("unmapped", True)


@dataclass
class Config:
    enable: int
    phase: int
    policy: int
    hold: int
    delay: int
    acq_threshold: int
    adc_offset: int
    gain: int
    coef: tuple
    bin_th: tuple
    mask: int
    threshold: int
    weight: tuple

    @staticmethod
    def from_regs(regs):
        ctrl = regs[ADDR["CTRL"]]
        weight = []
        for w in range(32):
            word = regs[WEIGHT_BASE + 4 * w]
            weight.extend((word >> (8 * b)) & 0xFF for b in range(4))
        return Config(
            enable=ctrl & 1,
            phase=(ctrl >> 1) & 1,
            policy=(ctrl >> 2) & 1,
            hold=(ctrl >> 3) & 1,
            delay=regs[ADDR["DELAY"]],
            acq_threshold=regs[ADDR["ACQ_THRESHOLD"]],
            adc_offset=regs[ADDR["ADC_OFFSET"]],
            gain=regs[ADDR["GAIN"]],
            coef=tuple(signed(regs[COEF_BASE + 4 * i], 8) for i in range(EQ_TAPS)),
            bin_th=tuple(signed(regs[BIN_TH_BASE + 4 * k], 10) for k in range(6)),
            mask=regs[ADDR["MASK"]],
            threshold=regs[ADDR["THRESHOLD"]],
            weight=tuple(weight),
        )


class ConfigTimeline:
    """Configuration of one reset epoch as a function of the clk_ch cycle."""

    def __init__(self, start, writes):
        regs = config_reset()
        self.cycles = [start]
        self.configs = [Config.from_regs(regs)]
        self.regs = [dict(regs)]
        self.delay_writes = []
        self.error_clears = []
        for cycle, addr, data in sorted(writes, key=lambda w: w[0]):
            kind, err = decode_access(True, addr, data)
            addr &= 0x1FFC
            if err:
                continue
            if kind == "error":
                self.error_clears.append((cycle, data & 7))
                continue
            if kind != "config":
                continue
            regs[addr] = data & CONFIG_MASK[addr]
            if addr == ADDR["DELAY"]:
                self.delay_writes.append(cycle)
            self.cycles.append(cycle)
            self.configs.append(Config.from_regs(regs))
            self.regs.append(dict(regs))

    def at(self, cycle):
        return self.configs[max(0, bisect.bisect_right(self.cycles, cycle) - 1)]

    def reg_at(self, cycle, addr):
        return self.regs[max(0, bisect.bisect_right(self.cycles, cycle) - 1)][addr]

    def enable_array(self, lo, hi):
        out = np.zeros(hi - lo, dtype=bool)
        for i, start in enumerate(self.cycles):
            stop = self.cycles[i + 1] if i + 1 < len(self.cycles) else hi
            a = max(start, lo)
            b = min(stop, hi)
            if b > a:
                out[a - lo:b - lo] = bool(self.configs[i].enable)
        return out


class Trellis:
    """PR(1,2,2,1) trellis with the 2T minimum run, two bits per step."""

    STATES = (0, 1, 3, 4, 6, 7)

    def __init__(self):
        self.branches = {s: [] for s in self.STATES}
        for ps in self.STATES:
            a_k = ps >> 2 & 1
            a_k1 = ps >> 1 & 1
            for a1 in (0, 1):
                for a2 in (0, 1):
                    if (a_k1, a_k, a1) in ((0, 1, 0), (1, 0, 1)):
                        continue
                    if (a_k, a1, a2) in ((0, 1, 0), (1, 0, 1)):
                        continue
                    ns = 4 * a2 + 2 * a1 + a_k
                    y = a2 + 2 * a1 + 2 * a_k + a_k1
                    self.branches[ns].append((ps, 16 * y - 48, (a1 << 1) | a2))
        for ns in self.branches:
            self.branches[ns].sort()


TRELLIS = Trellis()


class Viterbi:
    def __init__(self):
        self.pm = {s: 0 for s in Trellis.STATES}
        self.surv = {s: 0 for s in Trellis.STATES}

    def step(self, x):
        new_pm = {}
        new_surv = {}
        for ns, cands in TRELLIS.branches.items():
            scored = [(ps, self.pm[ps], min(abs(x - level), 63), pair) for ps, level, pair in cands]
            winner = None
            for i in scored:
                ok = True
                for j in scored:
                    if j is i:
                        continue
                    diff = signed(i[1] - j[1] + i[2] - j[2], 10)
                    if diff > 0:
                        ok = False
                        break
                if ok:
                    winner = i
                    break
            if winner is None:
                raise AssertionError("inconsistent path metric compare")
            ps, pm, bm, pair = winner
            new_pm[ns] = (pm + bm) & 0x3FF
            new_surv[ns] = ((self.surv[ps] << 2) | pair) & ALL_ONES
        self.pm = new_pm
        self.surv = new_surv
        return (self.surv[0] >> 30) & 3

    def state(self):
        return tuple(self.pm[s] for s in Trellis.STATES), tuple(self.surv[s] for s in Trellis.STATES)


@dataclass
class Stimulus:
    adc0: np.ndarray
    adc1: np.ndarray
    bits: np.ndarray
    valid: np.ndarray
    sync: np.ndarray
    sector: np.ndarray
    reset: np.ndarray
    start: int = -2000

    @property
    def cycles(self):
        return len(self.valid)

    def epochs(self, tail):
        end = self.cycles + tail
        spans = []
        begin = self.start
        t = 0
        while t < self.cycles:
            if self.reset[t]:
                spans.append((begin, t))
                while t < self.cycles and self.reset[t]:
                    t += 1
                begin = t
            else:
                t += 1
        spans.append((begin, end))
        return spans


@dataclass
class Event:
    cycle: int
    edge: bool
    table: int
    cls: int
    bin: int
    tag: int
    last: bool
    sector: int
    evaluated: bool
    bit: int
    edge_bit: int = -1
    delta: int = 0
    sector_index: int = -1
    uid: int = -1


@dataclass
class Pause:
    cycle: int
    sector: int
    event_cycle: int
    evaluated: bool
    score: int
    slack: int = 0


@dataclass
class SectorInfo:
    number: int
    tag: int
    start_bit: int
    end_bit: int = None
    end_kind: str = None
    broken: bool = False
    replaced: bool = False
    evaluated: bool = None
    edges: int = 0
    last_event_cycle: int = None
    score: int = 0
    epoch: int = 0
    uid: int = -1


@dataclass
class Result:
    pauses: list = field(default_factory=list)
    events: list = field(default_factory=list)
    sectors: list = field(default_factory=list)
    regs: dict = field(default_factory=dict)
    snapshots: list = field(default_factory=list)
    epochs: list = field(default_factory=list)
    acquisitions: list = field(default_factory=list)
    detected: dict = field(default_factory=dict)
    recorded: dict = field(default_factory=dict)
    aligned: dict = field(default_factory=dict)
    samples: dict = field(default_factory=dict)
    boundaries: list = field(default_factory=list)
    alignment: dict = field(default_factory=dict)
    rule_errors: list = field(default_factory=list)
    run_errors: list = field(default_factory=list)
    flush_errors: list = field(default_factory=list)
    steady_state: tuple = None

    def reg_value(self, name, cycle):
        points = self.regs[name]
        idx = bisect.bisect_right([p[0] for p in points], cycle) - 1
        return points[idx][1] if idx >= 0 else None

    def table_at(self, cycle):
        idx = bisect.bisect_right([s[0] for s in self.snapshots], cycle) - 1
        return self.snapshots[idx][1]


class RegisterTrace:
    def __init__(self):
        self.points = {}

    def set(self, name, cycle, value):
        self.points.setdefault(name, []).append((cycle, value))

    def merged(self, name, lo, hi):
        pts = sorted(self.points.get(name, []), key=lambda p: p[0])
        out = []
        for cycle, value in pts:
            if lo <= cycle < hi:
                if out and out[-1][0] == cycle:
                    out[-1] = (cycle, value)
                else:
                    out.append((cycle, value))
        return out


class Model:
    """Eastport-WQM reference model. Cycle numbers are clk_ch cycles from the stimulus start."""

    def __init__(self, stim, writes, tail=400):
        self.stim = stim
        self.writes = sorted(writes, key=lambda w: w[0])
        self.tail = tail

    def port(self, t):
        s = self.stim
        if 0 <= t < s.cycles:
            return (int(s.adc0[t]), int(s.adc1[t]), int(s.bits[t]), int(s.valid[t]),
                    int(s.sync[t]), int(s.sector[t]))
        return (0x80, 0x80, 0, 0, 0, 0)

    def run(self):
        res = Result()
        events_all = []
        self.res = res
        spans = self.stim.epochs(self.tail)
        res.epochs = spans
        regs = {}
        for index, (a, b) in enumerate(spans):
            writes = [w for w in self.writes if a <= w[0] < b]
            trace = RegisterTrace()
            self.epoch(index, a, b, writes, res, trace, events_all)
            names = set(trace.points) | {"STATUS"}
            for name in names:
                if name.startswith("_"):
                    continue
                pts = trace.merged(name, a, b)
                regs.setdefault(name, []).extend(pts)
            align = trace.merged("_status_align", a, b)
            done = trace.merged("_status_done", a, b)
            cycles = sorted(set([p[0] for p in align] + [p[0] for p in done]))
            for c in cycles:
                va = [p[1] for p in align if p[0] <= c]
                vd = [p[1] for p in done if p[0] <= c]
                value = (va[-1] if va else 0) | ((vd[-1] if vd else 0) << 8)
                regs["STATUS"].append((c, value))
        res.regs = {}
        for name, pts in regs.items():
            out = []
            for cycle, value in pts:
                if out and out[-1][0] == cycle:
                    out[-1] = (cycle, value)
                elif not out or out[-1][1] != value:
                    out.append((cycle, value))
            res.regs[name] = out
        res.events = events_all
        return res

    def epoch(self, index, a, b, writes, res, trace, events_all):
        cfg = ConfigTimeline(a, writes)
        for name in STATUS_REGS:
            reset = 0x7FF if name == "ACQ_MIN" else 0
            trace.set(name, a, reset)
        trace.set("_status_align", a, 0)
        trace.set("_status_done", a, 0)
        for addr in CONFIG_MASK:
            trace.set(hex(addr), a, cfg.reg_at(a, addr))
        for i in range(1, len(cfg.cycles)):
            c = cfg.cycles[i]
            for addr in CONFIG_MASK:
                trace.set(hex(addr), c, cfg.regs[i][addr])
        delay_writes = [w[0] for w in writes if w[1] & 0x1FFC == ADDR["DELAY"]
                        and decode_access(True, w[1], w[2])[1] is False]
        delay = cfg.at(a).delay
        first_taken = a + 2
        lo = min(a, 0) - 64
        hi = b + 64

        # ports and boundary events
        nbits = 2 * hi
        rec = np.zeros(nbits, dtype=np.uint8)
        boundaries = []
        rule_errors = []
        session = False
        broken = False
        last = None
        prev_valid = 0
        for t in range(max(first_taken, 0), b):
            _, _, bits, valid, sync, sector = self.port(t)
            if valid:
                rec[2 * t] = bits >> 1 & 1
                rec[2 * t + 1] = bits & 1
            room = last is None or t - last >= SECTOR_SPACING
            if sync and valid:
                if room:
                    boundaries.append(dict(cycle=t, kind="sync", sector=sector, broken=broken and session))
                    broken = False
                    session = True
                    last = t
                else:
                    rule_errors.append(t)
                    if session:
                        broken = True
            elif valid and not prev_valid:
                rule_errors.append(t)
            if not valid and session:
                if room:
                    boundaries.append(dict(cycle=t, kind="fall", sector=0, broken=broken))
                    broken = False
                    session = False
                    last = t
                elif prev_valid:
                    rule_errors.append(t)
                    broken = True
            prev_valid = valid
        res.recorded[index] = rec
        res.rule_errors.extend((index, t) for t in rule_errors)

        # DELAY writes: before any session the new value simply applies, later ones flush. Events
        # taken at the ports before the write's cycle w keep the old delay, later ones take the new.
        flushes = []
        port_delays = [(a, delay)]
        for w in delay_writes:
            if not boundaries or w < boundaries[0]["cycle"] - 64:
                delay = cfg.at(w).delay
                port_delays = [(a, delay)]
                continue
            flushes.append(w)
            port_delays.append((w, cfg.at(w).delay))
        port_cycles = [p[0] for p in port_delays]

        def delay_at_port(t):
            return port_delays[max(0, bisect.bisect_right(port_cycles, t) - 1)][1]

        # A changed delay's window is known up to pair cycle w and again from w + 35, a cycle later
        # than stated to stay clear of the edge. Nothing is stated for the cycles between, so any use
        # of them raises.
        window_delays = [(lo, port_delays[0][1])]
        for w, value in port_delays[1:]:
            if value != window_delays[-1][1]:
                window_delays += [(w + 1, None), (w + 35, value)]
        window_cycles = [p[0] for p in window_delays]

        def window_delay(c):
            value = window_delays[max(0, bisect.bisect_right(window_cycles, c) - 1)][1]
            if value is None:
                raise NotImplementedError("the window in the 34 cycles after a DELAY write is not modelled")
            return value

        for bnd in boundaries:
            bnd["delay"] = delay_at_port(bnd["cycle"])
            bnd["pair"] = bnd["cycle"] + bnd["delay"] // 2
            bnd["epoch"] = index
        # Read the session at the ports from the events taken there. A flush drops held events and
        # appends its own entry, and neither changes that session.
        taken = list(boundaries)
        flush_errors = []
        for w in flushes:
            held = [o for o in boundaries if o["cycle"] < w < o["pair"]]
            before = [o for o in taken if o["cycle"] < w]
            open_at_ports = bool(before) and before[-1]["kind"] == "sync"
            if held or open_at_ports:
                flush_errors.append(w + 1)
            boundaries = [o for o in boundaries if o not in held]
            boundaries.append(dict(cycle=w, kind="flush", sector=0, broken=True, pair=w + 1, epoch=index))
        boundaries.sort(key=lambda o: o["pair"])
        res.boundaries.extend(o for o in boundaries if o["kind"] != "flush")
        in_fifo = 0
        for i, bnd in enumerate(boundaries):
            in_fifo = sum(1 for o in boundaries[:i + 1] if o["pair"] > bnd["cycle"])
            if in_fifo > FIFO_DEPTH:
                raise AssertionError("boundary FIFO overflow")

        # front end and detector, clocked only while enabled
        enabled = cfg.enable_array(lo, hi)
        eq = np.zeros(hi - lo, dtype=np.int64)
        det = np.zeros(hi - lo, dtype=np.int64)
        g_hist = [0] * EQ_TAPS
        x_pipe = [0] * FRONTEND_LATENCY
        vit = Viterbi()
        out_pipe = [0] * 3
        cur_eq = 0
        cur_det = 0
        steady = None
        for t in range(lo, hi):
            if t >= a and enabled[t - lo]:
                c = cfg.at(t)
                adc0, adc1 = self.port(t)[:2] if t >= first_taken else (0x80, 0x80)
                if t < first_taken:
                    g = 0
                else:
                    u = adc1 if c.phase else adc0
                    v = u - c.adc_offset
                    g = sat8((v * c.gain + 32) >> 6)
                g_hist = [g] + g_hist[:-1]
                acc = sum(c.coef[i] * g_hist[i] for i in range(EQ_TAPS))
                x = sat8((acc + 32) >> 6)
                x_pipe.append(x)
                cur_eq = x_pipe.pop(0)
                pair = vit.step(cur_eq)
                out_pipe.append(pair)
                cur_det = out_pipe.pop(0)
            if t == -1:
                steady = (vit.state(), tuple(g_hist), tuple(x_pipe), tuple(out_pipe))
            eq[t - lo] = cur_eq
            det[t - lo] = cur_det
        if index == 0:
            res.steady_state = steady
        res.detected[index] = (lo, det)
        res.samples[index] = (lo, eq)

        def d_bit(m):
            c = m >> 1
            if c < lo or c >= hi:
                return 0
            pair = det[c - lo]
            return (pair >> 1) & 1 if m % 2 == 0 else pair & 1

        # detected stream as bits per aligned position
        dbits = np.zeros(2 * hi, dtype=np.uint8)
        cyc = np.arange(0, hi)
        pairs = det[cyc - lo]
        dbits[0::2] = (pairs >> 1) & 1
        dbits[1::2] = pairs & 1

        def r_at(n):
            return int(rec[n]) if 0 <= n < nbits else 0

        # aligner: acquisition tracks the sessions at offset 0
        offset_changes = [(a, 0)]
        locked_changes = [(a, 0)]
        kept_valid = False
        new_lock_pairs = set()
        cleared_pairs = []
        acq_results = []
        open0 = False
        # CTRL.ENABLE low clears the lock and kept offset from the next pair cycle
        events = [dict(kind="disable", pair=k + 1) for k in range(a, b)
                  if not enabled[k - lo] and (k == a or enabled[k - 1 - lo])]
        events = sorted(events + boundaries, key=lambda o: (o["pair"], o["kind"] != "disable"))
        for i, bnd in enumerate(events):
            c_b = bnd["pair"]
            if c_b >= b:
                break
            if bnd["kind"] == "disable":
                kept_valid = False
                locked_changes.append((c_b, 0))
                offset_changes.append((c_b, 0))
                cleared_pairs.append(c_b)
                continue
            if bnd["kind"] == "flush":
                open0 = False
                kept_valid = False
                locked_changes.append((c_b, 0))
                offset_changes.append((c_b, 0))
                cleared_pairs.append(c_b)
                pending = [r for r in acq_results if r["pair"] >= c_b]
                if pending:
                    raise NotImplementedError("a DELAY write during an acquisition is not modelled")
                continue
            if bnd["kind"] == "sync" and not open0:
                open0 = True
                locked_changes.append((c_b, 1 if kept_valid else 0))
                m0 = 2 * bnd["cycle"] + bnd["delay"]
                c_end = (m0 + ACQ_SKIP + ACQ_BITS - 1) // 2
                outcome = c_end + 8
                nxt = [o for o in events[i + 1:] if o["kind"] in ("fall", "flush")]
                session_end = nxt[0]["pair"] if nxt else None
                if not cfg.at(c_b).enable:
                    continue
                if session_end is not None and session_end < outcome:
                    continue
                if outcome >= b:
                    continue
                if not enabled[c_b + 1 - lo:outcome - lo].all():
                    continue
                ms = np.arange(m0 + ACQ_SKIP, m0 + ACQ_SKIP + ACQ_BITS)
                if {window_delay(ms[0] >> 1), window_delay(ms[-1] >> 1)} != {bnd["delay"]}:
                    raise NotImplementedError("an acquisition across a DELAY write is not modelled")
                counts = []
                for j in range(OFFSETS):
                    idx = ms - bnd["delay"] - j
                    ref = np.where(idx >= 0, rec[np.clip(idx, 0, nbits - 1)], 0)
                    counts.append(int(np.count_nonzero(dbits[ms] != ref)))
                low = min(counts)
                thr = cfg.at(outcome).acq_threshold
                cur_off = offset_changes[-1][1]
                if low < thr and kept_valid and counts[cur_off] == low:
                    kind = "confirm"
                elif low < thr:
                    kind = "new"
                    new = counts.index(low)
                    offset_changes.append((outcome, new))
                    kept_valid = True
                    locked_changes.append((outcome, 1))
                    new_lock_pairs.add(outcome)
                else:
                    kind = "fail"
                    locked_changes.append((outcome, 0))
                acq_results.append(dict(epoch=index, sync_cycle=bnd["cycle"], pair=outcome, kind=kind,
                                        minimum=low, counts=counts,
                                        offset=offset_changes[-1][1], kept=kept_valid))
                trace.set("ACQ_MIN", outcome, low)
            elif bnd["kind"] == "fall":
                open0 = False
        res.acquisitions.extend(acq_results)

        locked_changes.sort(key=lambda p: p[0])
        offset_changes.sort(key=lambda p: p[0])

        def piecewise(changes, c):
            idx = bisect.bisect_right([p[0] for p in changes], c) - 1
            return changes[idx][1]

        offset_cycles = [p[0] for p in offset_changes]

        def offset_at(c):
            return offset_changes[bisect.bisect_right(offset_cycles, c) - 1][1]

        ncyc = hi - a
        locked_arr = np.zeros(ncyc, dtype=bool)
        for i, (c0, val) in enumerate(locked_changes):
            c1 = locked_changes[i + 1][0] if i + 1 < len(locked_changes) else hi
            locked_arr[max(c0, a) - a:max(c1, a) - a] = bool(val)
        offset_arr = np.zeros(ncyc, dtype=np.int64)
        for i, (c0, val) in enumerate(offset_changes):
            c1 = offset_changes[i + 1][0] if i + 1 < len(offset_changes) else hi
            offset_arr[max(c0, a) - a:max(c1, a) - a] = val
        eval_ok = enabled[a - lo:hi - lo] & locked_arr
        for c in new_lock_pairs:
            if a <= c < hi:
                eval_ok[c - a] = False
        res.alignment[index] = dict(first=a, offset=offset_arr, locked=locked_arr, eval_ok=eval_ok,
                                    delay=port_delays[0][1])

        # status register traces
        status_changes = sorted(set([p[0] for p in locked_changes] + offset_cycles + cleared_pairs))
        kept_at = sorted([(a, 0)] + [(c, 1) for c in new_lock_pairs] + [(c, 0) for c in cleared_pairs])
        for c in status_changes:
            if c >= b:
                continue
            st = (int(piecewise(locked_changes, c)) | (int(piecewise(kept_at, c)) << 1)
                  | (offset_at(c) << 2))
            trace.set("_status_align", c, st)

        # aligned stream sessions and sectors; a boundary taken before a flush but placed at or
        # after its pair cycle is still waiting for its offset delay, so the flush drops it
        aligned_bnds = []
        flush_pairs = [o["pair"] for o in boundaries if o["kind"] == "flush"]
        for bnd in boundaries:
            c_b = bnd["pair"]
            if c_b >= b:
                continue
            if bnd["kind"] == "flush":
                aligned_bnds.append(dict(bnd, kind="fall", flush=True, bit=2 * c_b))
                continue
            m_b = 2 * bnd["cycle"] + bnd["delay"] + offset_at(c_b)
            if any(c_b < f <= m_b >> 1 for f in flush_pairs):
                continue
            aligned_bnds.append(dict(bnd, bit=m_b))

        def ra(m):
            c = m >> 1
            o = offset_arr[c - a] if a <= c < hi else 0
            return r_at(m - window_delay(c) - o)

        def x_of(m):
            c = (m - 1) >> 1
            t = c - DETECTOR_LATENCY
            if t < lo or t >= hi:
                return 0
            return int(eq[t - lo])

        aligned_bnds.sort(key=lambda o: o["bit"])
        sessions = []
        cur = None
        for bnd in aligned_bnds:
            if bnd["kind"] == "sync":
                if cur is None:
                    cur = dict(start=bnd["bit"], syncs=[bnd], end=None, end_bnd=None)
                    sessions.append(cur)
                else:
                    cur["syncs"].append(bnd)
            else:
                if cur is not None:
                    cur["end"] = bnd["bit"]
                    cur["end_bnd"] = bnd
                    cur = None

        tag = 0
        for sess in sessions:
            m_s = sess["start"]
            m_f = sess["end"] if sess["end"] is not None else 2 * b + 32
            ra_arr = np.array([ra(m) for m in range(m_s, m_f)], dtype=np.uint8)
            length = m_f - m_s
            f = np.zeros(length, dtype=np.uint8)
            replaced = np.zeros(length, dtype=bool)
            for k in range(length):
                if k == 0 or k == length - 1:
                    f[k] = ra_arr[k]
                    continue
                if ra_arr[k] != f[k - 1] and ra_arr[k + 1] != ra_arr[k]:
                    f[k] = f[k - 1]
                    replaced[k] = True
                else:
                    f[k] = ra_arr[k]
            res.aligned[(index, m_s)] = (m_s, ra_arr[:length].copy(), f.copy())

            # mismatches while locked
            dseg = dbits[m_s:m_f] if m_f <= len(dbits) else np.concatenate(
                [dbits[m_s:], np.zeros(m_f - len(dbits), dtype=np.uint8)])
            pair_idx = (np.arange(m_s, m_f) >> 1)
            inside = (pair_idx >= a) & (pair_idx < b)
            lk = np.zeros(length, dtype=bool)
            lk[inside] = locked_arr[pair_idx[inside] - a]
            mism = (dseg != ra_arr[:length]) & lk & inside
            trace.set("MISMATCHES", (m_s >> 1) + ALIGN_LATENCY, 0)
            where = np.nonzero(mism)[0]
            count = 0
            for k in where:
                count = min(count + 1, ALL_ONES)
                trace.set("MISMATCHES", ((m_s + int(k)) >> 1) + ALIGN_LATENCY + 1, count)

            # sectors of the session
            sync_bits = [s["bit"] for s in sess["syncs"]]
            sectors = []
            for si, s in enumerate(sess["syncs"]):
                end_bit = sync_bits[si + 1] if si + 1 < len(sync_bits) else sess["end"]
                end_b = sess["syncs"][si + 1] if si + 1 < len(sync_bits) else sess["end_bnd"]
                info = SectorInfo(number=s["sector"], tag=tag, start_bit=s["bit"], end_bit=end_bit,
                                  end_kind=None if end_b is None else end_b["kind"],
                                  broken=bool(end_b["broken"]) if end_b is not None else False,
                                  epoch=index, uid=len(res.sectors) + len(sectors))
                tag ^= 1
                sectors.append(info)
            sec_of_bit = np.zeros(length, dtype=np.int64)
            for si, sec in enumerate(sectors):
                k0 = sec.start_bit - m_s
                sec_of_bit[k0:] = si
            for k in np.nonzero(replaced)[0]:
                sectors[sec_of_bit[k]].replaced = True
                res.run_errors.append((index, ((m_s + int(k)) >> 1) + ALIGN_LATENCY + 2))
            for sec in sectors:
                if sec.end_bit is None:
                    sec.evaluated = None
                    continue
                c0 = sec.start_bit >> 1
                c1 = (sec.end_bit - 1) >> 1
                ok = bool(np.all(eval_ok[c0 - a:c1 - a + 1])) if c1 < b else False
                sec.evaluated = ok and not sec.broken and not sec.replaced

            # edges, classes, margins
            edges = [m_s + k for k in range(1, length) if f[k] != f[k - 1]]

            def fbit(m):
                if m_s <= m < m_f:
                    return int(f[m - m_s])
                return ra(m)

            def level(bitsfn, m):
                y = bitsfn(m) + 2 * bitsfn(m - 1) + 2 * bitsfn(m - 2) + bitsfn(m - 3)
                return 16 * y - 48

            edge_info = {}
            for ei, e in enumerate(edges):
                prev = edges[ei - 1] if ei > 0 else m_s
                nxt = edges[ei + 1] if ei + 1 < len(edges) else None
                p_run = e - prev
                limit = m_f - e
                f_run = min(9, limit if nxt is None else min(nxt - e, limit))
                code_p = min(max(p_run, 2), 9) - 2
                code_f = min(max(f_run, 2), 9) - 2
                lead = fbit(e) == 1
                cls = 8 * code_f + code_p if lead else 8 * code_p + code_f
                alt = lambda m, e=e: fbit(m) ^ 1 if m == e else fbit(m)
                delta = 0
                for m in range(e, e + 4):
                    if m % 2 == 1:
                        xm = x_of(m)
                        delta += abs(xm - level(alt, m)) - abs(xm - level(fbit, m))
                if d_bit(e - 1) != fbit(e - 1) or d_bit(e) != fbit(e):
                    bin_ = 0
                else:
                    th = cfg.at((e >> 1) + 4).bin_th
                    bin_ = 1 + sum(1 for k in range(6) if delta >= th[k])
                edge_info[e] = dict(table=0 if lead else 1, cls=cls, bin=bin_, delta=delta,
                                    sector=sec_of_bit[e - m_s])

            # release rules, bit by bit
            releases = []
            held = None
            has_edge = [False] * len(sectors)
            cur_sec = 0
            edge_set = set(edges)
            sync_set = {bit: si for si, bit in enumerate(sync_bits) if si > 0}

            def release(m, e=None, last=False, sector=None):
                releases.append((m, e, last, sector))

            stop = m_f if sess["end"] is not None else min(m_f, 2 * b + 32)
            m = m_s
            while m <= stop:
                if m in sync_set or (m == stop and sess["end"] is not None):
                    fall = m == stop and sess["end"] is not None and m not in sync_set
                    if held is not None and held["sector"] == cur_sec:
                        if fall or m - held["e"] >= 9:
                            release(m, held["e"], True, cur_sec)
                            held = None
                        else:
                            held["last"] = True
                    elif held is not None and fall:
                        release(m, held["e"], True, held["sector"])
                        held = None
                    if not has_edge[cur_sec]:
                        release(m, None, True, cur_sec)
                    if fall:
                        break
                    cur_sec = sync_set[m]
                if m == stop:
                    break
                if m in edge_set:
                    if held is not None:
                        release(m, held["e"], held["last"], held["sector"])
                    held = dict(e=m, sector=cur_sec, last=False)
                    has_edge[cur_sec] = True
                if held is not None and held["last"] and m - held["e"] + 1 >= 9:
                    release(m, held["e"], True, held["sector"])
                    held = None
                m += 1

            # release cycles, deferring a second release in one pair cycle
            used = {}
            for m, e, last, si in releases:
                cycle = (m >> 1) + ALIGN_LATENCY + MARGIN_LATENCY
                if cycle in used:
                    if sess["end"] is None or (m >> 1) != (sess["end"] >> 1):
                        raise AssertionError("two releases in one pair cycle away from a fall")
                    cycle += 1
                    if cycle in used:
                        raise AssertionError("three releases in one pair cycle")
                used[cycle] = True
                sec = sectors[si]
                if e is None:
                    ev = Event(cycle=cycle, edge=False, table=0, cls=0, bin=0, tag=sec.tag, last=True,
                               sector=sec.number, evaluated=bool(sec.evaluated), bit=m, sector_index=si, uid=sec.uid)
                else:
                    info = edge_info[e]
                    ev = Event(cycle=cycle, edge=True, table=info["table"], cls=info["cls"],
                               bin=info["bin"], tag=sec.tag, last=last, sector=sec.number,
                               evaluated=bool(sec.evaluated), bit=m, edge_bit=e, delta=info["delta"],
                               sector_index=si, uid=sec.uid)
                    sec.edges += 1
                if cycle < b:
                    events_all.append(ev)
                    if last:
                        sec.last_event_cycle = cycle
            res.sectors.extend(sectors)

        # histogram and decision
        epoch_events = sorted([e for e in events_all if a <= e.cycle < b], key=lambda e: e.cycle)
        counts = [[dict(), dict()], [dict(), dict()]]
        active = [0, 0]
        completions = 0
        dropped = 0
        unevaluated = 0
        score = {}
        res.snapshots.append((a, ({}, {})))
        for ev in epoch_events:
            # weight and mask are selected in the cycle after the event
            c = cfg.at(ev.cycle + 1)
            key = ev.uid
            if ev.edge:
                addr = ev.cls * 8 + ev.bin
                buf = counts[ev.table][active[ev.table]]
                buf[addr] = min(buf.get(addr, 0) + 1, ALL_ONES)
                if (c.mask >> ev.bin) & 1:
                    w = c.weight[64 * ev.table + ev.cls]
                    score[key] = min(score.get(key, 0) + w, ALL_ONES)
            if ev.last:
                t1 = ev.cycle + 1
                hold = cfg.at(ev.cycle).hold
                if ev.evaluated and not hold:
                    for tb in (0, 1):
                        active[tb] ^= 1
                        counts[tb][active[tb]] = {}
                    snap = (dict(counts[0][active[0] ^ 1]), dict(counts[1][active[1] ^ 1]))
                    if t1 < b:
                        res.snapshots.append((t1, snap))
                    if ev.cycle + 5 < b:
                        completions = min(completions + 1, ALL_ONES)
                        trace.set("COMPLETIONS", ev.cycle + 5, completions)
                        trace.set("COMPLETED_SECTOR", ev.cycle + 5, ev.sector)
                        trace.set("_status_done", ev.cycle + 5, 1)
                else:
                    for tb in (0, 1):
                        counts[tb][active[tb]] = {}
                    if ev.evaluated and t1 < b:
                        dropped = min(dropped + 1, ALL_ONES)
                        trace.set("DROPPED", t1, dropped)
                total = score.pop(key, 0)
                t3 = ev.cycle + 3
                c3 = cfg.at(t3)
                if ev.evaluated:
                    verdict = total > c3.threshold
                else:
                    verdict = bool(c3.policy)
                    if t3 < b:
                        unevaluated = min(unevaluated + 1, ALL_ONES)
                        trace.set("UNEVALUATED", t3, unevaluated)
                res.sectors[ev.uid].score = total
                if verdict and ev.cycle + 4 < b:
                    res.pauses.append(Pause(cycle=ev.cycle + 4, sector=ev.sector, event_cycle=ev.cycle,
                                            evaluated=ev.evaluated, score=total))

        # error register
        errs = []
        for ep, t in res.rule_errors:
            if ep == index:
                errs.append((t + 2, 1))
        for ep, t in res.run_errors:
            if ep == index and t < b:
                errs.append((t, 2))
        for t in flush_errors:
            errs.append((t, 4))
        res.flush_errors.extend((index, t) for t in flush_errors)
        for cyc_w, bits in cfg.error_clears:
            errs.append((cyc_w, -bits))
        errs.sort(key=lambda e: (e[0], e[1] > 0))
        value = 0
        for cyc_e, bits in errs:
            if cyc_e >= b:
                continue
            if bits < 0:
                value &= ~(-bits)
            else:
                value |= bits
            trace.set("ERROR", cyc_e, value)
