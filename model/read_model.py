EQ_TAPS = 11
CURSOR = 1
FIXED_TAPS = (1, 2)
TRACEBACK = 24
LEVEL_DELAY = 6
QUEUE_DEPTH = 4
SETTLE = 127

GAIN_RESET = 0x3333
LOOP_CONFIG_RESET = 0x9B4
TAP_RESET = [0x4000 if t == CURSOR else 0 for t in range(16)]

ONE = 1 << 16
PHASE_BITS = 19
INTEGRATOR_BITS = 24
METRIC_BITS = 11
LOOP_FIXED = 7

# branch patterns (b[k-2], b[k-1], b[k]) that the (1,7) constraint allows
PATTERNS = (0b000, 0b001, 0b011, 0b111, 0b110, 0b100)
LEVEL_RESET = {0b000: -64, 0b100: -64, 0b001: 0, 0b110: 0, 0b011: 64, 0b111: 64}

IDLE, RUN, FLUSH, PACK, WORD, ENDING, DONE = range(7)


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def metric_less(a, b):
    return ((a - b) & ((1 << METRIC_BITS) - 1)) >= 1 << (METRIC_BITS - 1)


def slice_level(z, last_bit, settled):
    """Tentative decision that keeps runs at two bits or more.

    Returns the ternary PR(1,1) decision, the new bit and whether its run
    has reached two bits.  The bit after a transition repeats it unless the
    sample clearly says otherwise, in which case the transition is undone.
    """
    level = 1 if last_bit else -1
    against = (z <= -32) if last_bit else (z >= 32)
    along = (z >= 32) if last_bit else (z <= -32)
    if not settled:
        if against:
            return -level, 1 - last_bit, 1
        return level, last_bit, 1
    if along:
        return level, last_bit, 1
    return 0, 1 - last_bit, 0


class ReadPath:

    def __init__(self):
        self.taps = list(TAP_RESET[:EQ_TAPS])
        self.word_v = 0
        self.word_d = 0
        self.end_stage = 0
        self.end_v = 0
        self.end_b = 0
        self.state = IDLE
        self.clear = 0
        self.gate_q = 0
        self.start_pending = 0
        self.capture_request = 0
        self.capture_answered = 1
        self.chan_release = 0
        self.capture_off = 0
        self.config = 0
        self.lms_shift = 0
        self.sample_count = 0
        self.trace_latency = []
        self._clear_units()

    def _clear_units(self):
        # front end
        self.fe_v = [0, 0, 0]
        self.fe_x = 0
        self.fe_d = 0
        self.fe_p = 0
        self.gain = GAIN_RESET
        self.offset = 0
        # farrow
        self.queue = []
        self.window = [0, 0, 0]
        self.win_count = 0
        self.coef = [0, 0, 0, 0]
        self.h_v = [0, 0, 0]
        self.h2 = self.h1 = 0
        self.c1a = self.c0a = self.c0b = 0
        self.mu1 = self.mu2 = 0
        self.y = 0
        # timing loop
        self.frac = 0
        self.integ = 0
        self.z_prev = 0
        self.d_prev = 0
        self.e_mm = 0
        self.ev = 0
        self.armed = 0
        self.pending = 0
        self.since_update = 0
        self.first_wait = 0
        self.since_first = 0
        # equalizer
        self.iv = 0
        self.xin = 0
        self.pv = 0
        self.prod = [0] * EQ_TAPS
        self.xp = 0
        self.acc = [0] * EQ_TAPS
        self.zv = 0
        self.z = 0
        self.xa = 0
        self.xs = 0
        self.lms_line = [0] * EQ_TAPS
        self.last_d = 0
        self.armed_lms = 0
        self.settle = 0
        self.lms_v = 0
        self.lms_sign = 0
        # viterbi
        self.sv = 0
        self.z_s = 0
        self.d_s = 0
        self.sl_bit = 0
        self.sl_settled = 1
        self.bv = 0
        self.bm = {p: 0 for p in PATTERNS}
        self.zb = 0
        self.pm = [0, 0, 0, 0]
        self.path = [0, 0, 0, 0]
        self.level = {p: LEVEL_RESET[p] * 16 for p in PATTERNS}
        self.zd = [0] * (LEVEL_DELAY + 1)
        self.av = 0
        self.steps = 0
        self.held = 0
        self.out_v = 0
        self.out_bit = 0
        self.ov = 0
        self.send_q = 0
        self.decide_q = 0
        self.best_q = 0
        self.cand_bit = [0, 0, 0, 0]
        self.cand_pattern = [0, 0, 0, 0]
        self.z_decide = 0
        # packer
        self.pk_acc = 0
        self.pk_cnt = 0
        self.pk_any = 0

    def best_state(self):
        pm = self.pm
        low_a = 1 if metric_less(pm[1], pm[0]) else 0
        low_b = 3 if metric_less(pm[3], pm[2]) else 2
        return low_b if metric_less(pm[low_b], pm[low_a]) else low_a

    def busy(self):
        return bool(any(self.fe_v) or self.queue or self.emit_ready()
                    or any(self.h_v) or self.iv or self.pv or self.zv or self.sv
                    or self.ev or self.bv or self.av or self.ov or self.out_v)

    def emit_ready(self):
        return self.win_count == 4 and self.frac < ONE

    def cycle(self, read_gate, capture_on, sample_valid, sample_data,
              adapt_enable, loop_config, tap_write=0, tap_index=0,
              tap_wdata=0, read_gate_next=None):
        """Advance one core cycle; returns the outputs seen in this cycle."""
        if read_gate_next is None:
            read_gate_next = read_gate
        start = self.state in (IDLE, DONE) and bool(read_gate or self.start_pending)
        out = {
            "read_active": int(self.state != IDLE),
            "read_done": int(self.state == DONE and not start),
            "capture_request": self.capture_request,
            "word_valid": self.word_v,
            "word_data": self.word_d,
            "end_valid": self.end_v,
            "end_bits": self.end_b,
            "bit_valid": self.out_v,
            "bit": self.out_bit,
            "z": self.z,
            "frac": self.frac,
        }
        running = self.state == RUN and not self.clear
        kp = self.config & 15
        ki = (self.config >> 4) & 15

        # TIMING LOOP, NCO
        full = self.win_count == 4
        emit = full and self.frac < ONE
        mu = 0 if self.frac < 0 else (self.frac >> 8) & 255
        period = ONE + (self.integ >> 8)
        advanced = self.frac + period if emit else self.frac
        take = bool(self.queue) and (not full or advanced >= ONE)

        # SAMPLE FIFO
        credit = len(self.queue) + sum(self.fe_v) < QUEUE_DEPTH
        pop = running and sample_valid and credit
        out["sample_pop"] = int(pop)

        busy = self.busy()
        adapt = self.sv and adapt_enable

        # latency check, as the assertion in timing_loop
        if emit and self.pending:
            latency = self.first_wait + self.since_first + LOOP_FIXED
            self.trace_latency.append(latency)
        n_armed = self.armed
        n_pending = self.pending
        n_first_wait = self.first_wait
        # a cycle with the queue empty waits for the input
        counting = bool(self.queue)
        n_since_first = min(self.since_first + counting, 15)
        n_since_update = min(self.since_update + counting, 15)
        if emit:
            n_pending = self.armed
            n_first_wait = self.since_update
            n_since_first = 1
            n_armed = 0
        if self.ev:
            n_armed = 1
            n_since_update = 1

        # FRONT END
        n_fe_v = [int(pop), self.fe_v[0], self.fe_v[1]]
        n_fe_x = wrap(sample_data, 8) if pop else self.fe_x
        n_fe_d = self.fe_x * 4 - (self.offset >> 6) if self.fe_v[0] else self.fe_d
        n_fe_p = self.fe_d * (self.gain >> 4) if self.fe_v[1] else self.fe_p
        fe_y = sat((self.fe_p + 2048) >> 12, 8)
        n_gain = self.gain
        n_offset = self.offset
        error = self.z_s - 64 * self.d_s
        if adapt:
            n_offset = sat(self.offset + error * 4, 16)
            if self.d_s:
                n_gain = max(0, min(0xFFFF, self.gain - self.d_s * error * 4))

        # FARROW
        queue = list(self.queue)
        n_window = self.window
        n_win_count = self.win_count
        n_coef = self.coef
        if take:
            head = queue.pop(0)
            w0, w1, w2 = self.window
            n_coef = [2 * w1, w2 - w0, 2 * w0 - 5 * w1 + 4 * w2 - head,
                      -w0 + 3 * w1 - 3 * w2 + head]
            n_window = [w1, w2, head]
            n_win_count = min(self.win_count + 1, 4)
        if self.fe_v[2]:
            queue.append(fe_y)
        assert len(queue) <= QUEUE_DEPTH
        c0, c1, c2, c3 = self.coef
        n_h_v = [int(emit), self.h_v[0], self.h_v[1]]
        if emit:
            n_h2, n_c1a, n_c0a, n_mu1 = c2 + ((c3 * mu) >> 8), c1, c0, mu
        else:
            n_h2, n_c1a, n_c0a, n_mu1 = self.h2, self.c1a, self.c0a, self.mu1
        if self.h_v[0]:
            n_h1 = self.c1a + ((self.h2 * self.mu1) >> 8)
            n_c0b, n_mu2 = self.c0a, self.mu1
        else:
            n_h1, n_c0b, n_mu2 = self.h1, self.c0b, self.mu2
        if self.h_v[1]:
            n_y = sat((self.c0b + ((self.h1 * self.mu2) >> 8)) >> 1, 8)
        else:
            n_y = self.y

        # TIMING LOOP, PHASE AND LOOP FILTER
        n_frac = advanced - (ONE if take and full else 0)
        n_integ = self.integ
        if self.ev:
            n_frac += (self.e_mm << 10) >> kp
            n_integ = wrap(self.integ + ((self.e_mm << 16) >> ki),
                           INTEGRATOR_BITS)
        n_frac = wrap(n_frac, PHASE_BITS)
        decision, n_sl_bit, n_sl_settled = slice_level(self.z, self.sl_bit,
                                                       self.sl_settled)
        if self.zv:
            n_e_mm = self.d_prev * self.z - decision * self.z_prev
            n_z_prev, n_d_prev = self.z, decision
        else:
            n_e_mm, n_z_prev, n_d_prev = self.e_mm, self.z_prev, self.d_prev
            n_sl_bit, n_sl_settled = self.sl_bit, self.sl_settled
        n_ev = self.zv

        # EQUALIZER
        n_iv = int(self.h_v[2])
        n_xin = self.y if self.h_v[2] else self.xin
        n_pv = self.iv
        n_zv = self.pv
        if self.iv:
            n_prod = [((t >> 6) * self.xin) >> 2 for t in self.taps]
        else:
            n_prod = self.prod
        # the LMS copies of the sample stop while adaptation is frozen
        n_xp = self.xin if self.iv and adapt_enable else self.xp
        if self.pv:
            n_z = sat((self.prod[0] + self.acc[1] + 32) >> 6, 9)
            n_acc = [0] + [wrap(self.acc[j + 1] + self.prod[j], 18)
                           for j in range(1, EQ_TAPS - 1)] + [self.prod[-1]]
        else:
            n_z, n_acc = self.z, self.acc
        n_xa = self.xp if self.pv and adapt_enable else self.xa
        n_xs = self.xa if self.zv and adapt_enable else self.xs
        n_taps = list(self.taps)
        n_line = self.lms_line
        n_last_d, n_armed_lms, n_settle = self.last_d, self.armed_lms, self.settle
        if self.sv:
            n_last_d = self.d_s
            n_settle = min(self.settle + 1, SETTLE)
            if self.settle == SETTLE and self.d_s and self.d_s == self.last_d:
                n_armed_lms = 1
        if adapt:
            n_line = [self.xs] + self.lms_line[:-1]
        n_lms_v = int(bool(adapt and self.armed_lms))
        n_lms_sign = (error > 0) - (error < 0) if n_lms_v else self.lms_sign
        if self.lms_v:
            for j in range(EQ_TAPS):
                if j not in FIXED_TAPS:
                    delta = (self.lms_line[j] >> self.lms_shift) * self.lms_sign
                    n_taps[j] = sat(self.taps[j] - delta, 16)
        if tap_write and self.state == IDLE and tap_index < EQ_TAPS:
            n_taps[tap_index] = wrap(tap_wdata, 16)

        # VITERBI, SLICER
        n_sv = self.zv
        if self.zv:
            n_z_s, n_d_s = self.z, decision
        else:
            n_z_s, n_d_s = self.z_s, self.d_s
        # branch metrics
        n_bv = self.sv
        if self.sv:
            n_bm = {p: min(abs(self.z_s - (self.level[p] >> 4)), 127)
                    for p in PATTERNS}
            n_zb = self.z_s
        else:
            n_bm, n_zb = self.bm, self.zb
        # add, compare, select
        mask = (1 << METRIC_BITS) - 1
        keep = (1 << TRACEBACK) - 1
        n_av = self.bv
        n_pm, n_path, n_zd, n_steps = self.pm, self.path, self.zd, self.steps
        if self.bv:
            pm, bm, path = self.pm, self.bm, self.path
            stay0 = pm[0] + bm[0b000]
            from2 = pm[2] + bm[0b100]
            stay3 = pm[3] + bm[0b111]
            from1 = pm[1] + bm[0b011]
            sel0 = metric_less(from2, stay0)
            sel3 = metric_less(from1, stay3)
            n_pm = [(from2 if sel0 else stay0) & mask,
                    (pm[0] + bm[0b001]) & mask,
                    (pm[3] + bm[0b110]) & mask,
                    (from1 if sel3 else stay3) & mask]
            n_path = [((path[2] if sel0 else path[0]) << 1) & keep,
                      ((path[0] << 1) | 1) & keep,
                      (path[3] << 1) & keep,
                      (((path[1] if sel3 else path[3]) << 1) | 1) & keep]
            n_zd = [self.zb] + self.zd[:-1]
            n_steps = min(self.steps + 1, 31) if adapt_enable else 0
        # output, level tracking and flush
        n_out_v, n_out_bit, n_held = 0, self.out_bit, self.held
        n_ov, n_send_q, n_decide_q = self.av, 0, 0
        n_best_q, n_cand_bit = self.best_q, self.cand_bit
        n_cand_pattern, n_z_decide = self.cand_pattern, self.z_decide
        n_level = self.level
        if self.av:
            n_best_q = self.best_state()
            n_cand_bit = [(p >> (TRACEBACK - 1)) & 1 for p in self.path]
            n_cand_pattern = [(p >> LEVEL_DELAY) & 7 for p in self.path]
            n_z_decide = self.zd[LEVEL_DELAY]
            n_decide_q = int(bool(adapt_enable) and self.steps >= LEVEL_DELAY + 3)
            if self.held == TRACEBACK - 1:
                n_send_q = 1
            else:
                n_held = self.held + 1
        if self.ov:
            if self.send_q:
                n_out_v, n_out_bit = 1, self.cand_bit[self.best_q]
            if self.decide_q:
                pattern = self.cand_pattern[self.best_q]
                n_level = dict(self.level)
                level = self.level[pattern]
                n_level[pattern] = level + (((self.z_decide << 4) - level) >> 5)
        elif self.state == FLUSH and self.held:
            n_out_v = 1
            n_out_bit = (self.path[self.best_q] >> (self.held - 1)) & 1
            n_held = self.held - 1

        # PACKER
        finish = self.state == PACK
        n_pk_acc, n_pk_cnt, n_pk_any = self.pk_acc, self.pk_cnt, self.pk_any
        n_word_v, n_word_d = 0, self.word_d
        n_end_b = self.end_b
        if self.out_v:
            n_pk_acc = self.pk_acc | (self.out_bit << self.pk_cnt)
            n_pk_any = 1
            if self.pk_cnt == 31:
                n_word_v, n_word_d = 1, n_pk_acc
                n_pk_acc, n_pk_cnt = 0, 0
            else:
                n_pk_cnt = self.pk_cnt + 1
        if finish:
            if self.pk_cnt:
                n_word_v, n_word_d = 1, self.pk_acc
            n_end_b = self.pk_cnt if self.pk_cnt else (32 if self.pk_any else 0)
            n_pk_acc, n_pk_cnt = 0, 0
        n_end_stage = int(finish)
        n_end_v = self.end_stage

        # CONTROL
        n_clear = int(start)
        n_state = self.state
        drained = not (self.clear or self.capture_request or capture_on
                       or not self.capture_off or sample_valid or busy)
        if self.state == IDLE:
            if start:
                n_state = RUN
        elif self.state == RUN:
            if drained:
                n_state = FLUSH
        elif self.state == FLUSH:
            if self.held == 0:
                n_state = PACK
        elif self.state == DONE:
            n_state = RUN if start else IDLE
        else:
            n_state = self.state + 1
        n_start_pending = int(not start and bool(
            self.start_pending
            or (read_gate and not self.gate_q and self.state != IDLE)))

        # CAPTURE HANDSHAKE
        request_rise = not self.capture_request and (
            start or (self.state == IDLE and read_gate_next))
        n_capture_request = self.capture_request
        n_capture_answered = self.capture_answered
        if request_rise:
            n_capture_request, n_capture_answered = 1, 0
        else:
            if self.capture_answered and (not read_gate_next
                                          or self.start_pending):
                n_capture_request = 0
            if not self.chan_release:
                n_capture_answered = 0
            elif capture_on:
                n_capture_answered = 1
        n_capture_off = int(not self.capture_request and not capture_on)
        n_count = self.sample_count + 1 if pop else self.sample_count

        # REGISTER UPDATE
        self.fe_v, self.fe_x, self.fe_d, self.fe_p = n_fe_v, n_fe_x, n_fe_d, n_fe_p
        self.gain, self.offset = n_gain, n_offset
        self.queue, self.window, self.win_count = queue, n_window, n_win_count
        self.coef = n_coef
        self.h_v, self.h2, self.c1a, self.c0a, self.mu1 = n_h_v, n_h2, n_c1a, n_c0a, n_mu1
        self.h1, self.c0b, self.mu2, self.y = n_h1, n_c0b, n_mu2, n_y
        self.frac, self.integ = n_frac, n_integ
        self.e_mm, self.ev, self.z_prev, self.d_prev = n_e_mm, n_ev, n_z_prev, n_d_prev
        self.armed, self.pending = n_armed, n_pending
        self.first_wait, self.since_first = n_first_wait, n_since_first
        self.since_update = n_since_update
        self.iv, self.xin = n_iv, n_xin
        self.pv, self.prod, self.xp = n_pv, n_prod, n_xp
        self.zv, self.z, self.acc, self.xa = n_zv, n_z, n_acc, n_xa
        self.xs, self.taps, self.lms_line = n_xs, n_taps, n_line
        self.last_d, self.armed_lms, self.settle = n_last_d, n_armed_lms, n_settle
        self.lms_v, self.lms_sign = n_lms_v, n_lms_sign
        self.sv, self.z_s, self.d_s = n_sv, n_z_s, n_d_s
        self.sl_bit, self.sl_settled = n_sl_bit, n_sl_settled
        self.bv, self.bm, self.zb = n_bv, n_bm, n_zb
        self.av, self.pm, self.path, self.zd, self.steps = n_av, n_pm, n_path, n_zd, n_steps
        self.out_v, self.out_bit, self.held, self.level = n_out_v, n_out_bit, n_held, n_level
        self.ov, self.send_q, self.decide_q = n_ov, n_send_q, n_decide_q
        self.best_q, self.cand_bit = n_best_q, n_cand_bit
        self.cand_pattern, self.z_decide = n_cand_pattern, n_z_decide
        self.pk_acc, self.pk_cnt, self.pk_any = n_pk_acc, n_pk_cnt, n_pk_any
        self.word_v, self.word_d, self.end_b = n_word_v, n_word_d, n_end_b
        self.end_stage, self.end_v = n_end_stage, n_end_v
        self.sample_count = n_count
        self.state = n_state
        self.gate_q, self.start_pending = int(bool(read_gate)), n_start_pending
        self.capture_request = n_capture_request
        self.capture_answered = n_capture_answered
        self.chan_release = 1
        self.capture_off = n_capture_off
        if self.clear:
            self._clear_units()
            self.sample_count = 0
            self.config = loop_config
            self.lms_shift = max((loop_config >> 8) & 15, 8) - 8
        self.clear = n_clear
        return out


def run(stimulus, adapt_enable, loop_config, taps=None):
    """Run a read from a per-cycle stimulus.

    stimulus yields (read_gate, capture_on, arrival, data) per cycle, where
    arrival puts a sample into the sample FIFO in that cycle.  taps, when
    given, are written in the first cycles.  Returns the model and the
    per-cycle outputs.
    """
    model = ReadPath()
    fifo = []
    outputs = []
    tap_writes = list(enumerate(taps[:EQ_TAPS])) if taps else []
    for cycle, (read_gate, capture_on, arrival, data) in enumerate(stimulus):
        if arrival:
            fifo.append(data)
        write = tap_writes[cycle] if cycle < len(tap_writes) else None
        gate_next = stimulus[cycle + 1][0] if cycle + 1 < len(stimulus) else read_gate
        result = model.cycle(read_gate, capture_on, bool(fifo),
                             fifo[0] if fifo else 0, adapt_enable, loop_config,
                             int(write is not None),
                             write[0] if write else 0,
                             write[1] if write else 0, gate_next)
        if result["sample_pop"]:
            fifo.pop(0)
        result["tap_write"] = write
        outputs.append(result)
    return model, outputs
