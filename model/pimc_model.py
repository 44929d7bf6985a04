# Geocronite-PIMC reference model

import random
from collections import deque, namedtuple

TERMS = 8
TAPS = 24
WINDOW = 64
CAPTURE_SAMPLES = 512
FIRST_LAG = 3
UPDATE_DELAY = 112
RX_LATENCY = 6
COEF_WORD = 192
DIAG_THRESHOLD = 1024
DEFAULT_LANES = 26

TERM_PATHS = (
    (0, 0, 0),
    (1, 1, 1),
    (2, 2, 2),
    (3, 3, 3),
    (0, 0, 1),
    (1, 1, 2),
    (2, 2, 3),
    (3, 3, 0),
)

ZERO = (0, 0)
ZERO_TERMS = (ZERO,) * TERMS

SlotOutput = namedtuple("SlotOutput", "data valid")


# Scalar and complex arithmetic

def rnd_int(x, s):
    if s == 0:
        return x
    return (x + (1 << (s - 1))) >> s


def sat_int(x, w):
    high = (1 << (w - 1)) - 1
    low = -(1 << (w - 1))
    return min(max(x, low), high)


def rnd(z, s):
    return (rnd_int(z[0], s), rnd_int(z[1], s))


def sat(z, w):
    return (sat_int(z[0], w), sat_int(z[1], w))


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def csub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def shift_right(z, s):
    return (z[0] >> s, z[1] >> s)


def trunc_div(n, d):
    quotient = abs(n) // abs(d)
    return quotient if (n >= 0) == (d > 0) else -quotient


def lags_for(lanes):
    if lanes % 2 or not 16 <= lanes <= 48:
        raise ValueError("LANES must be even and in 16 to 48")
    return lanes // 2


# Sample packing

def pack_sample(z, width=16):
    mask = (1 << width) - 1
    return (z[0] & mask) | ((z[1] & mask) << width)


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def unpack_sample(word, width=16):
    return (to_signed(word, width), to_signed(word >> width, width))


# TX basis

def basis_term(xa, xb, xc):
    inner = rnd(cmul(xa, xb), 15)
    return sat(rnd(cmul(inner, conj(xc)), 19), 12)


def basis_terms(tx4, tx_valid=(1, 1, 1, 1)):
    """Return the eight 12-bit terms of one TX sample (missing paths count as 0)."""
    x = [tx4[p] if tx_valid[p] else ZERO for p in range(4)]
    return tuple(basis_term(x[a], x[b], x[c]) for a, b, c in TERM_PATHS)


def sign_bits(term):
    return (1 if term[0] < 0 else 0, 1 if term[1] < 0 else 0)


def csgn(term):
    return (-1 if term[0] < 0 else 1, -1 if term[1] < 0 else 1)


def broadcast_fields(terms):
    """Return (basis_data, basis_sign_a, basis_sign_b) as integers."""
    data = 0
    signs = 0
    for t, term in enumerate(terms):
        data |= pack_sample(term, 12) << (24 * t)
        sign_i, sign_q = sign_bits(term)
        signs |= (sign_i << (2 * t)) | (sign_q << (2 * t + 1))
    return data, signs, signs


def broadcast_word(terms):
    """Return the 224-bit broadcast: data in [191:0], copy A in [207:192], copy B in [223:208]."""
    data, sign_a, sign_b = broadcast_fields(terms)
    return data | (sign_a << 192) | (sign_b << 208)


# Taps and canceller

def tap_lag(i, base_lags):
    return FIRST_LAG + base_lags[i // 3] + i % 3


def clamp_base_lags(base_lags, lags):
    return tuple(min(max(int(b), 0), lags - 3) for b in base_lags)


def estimate(coefs, history, base_lags, lag_history=None):
    """Return e[n] where history[d] holds the eight terms of TX sample n - d.

    With lag_history, whose entry k holds the base lags in force k samples
    before sample n, tap k of a term takes its base lag k samples late.
    """
    total_i = 0
    total_q = 0
    for i in range(TAPS):
        if lag_history is None:
            d = tap_lag(i, base_lags)
        else:
            d = tap_lag(i, lag_history[i % 3])
        if d >= len(history):
            continue
        b = history[d][i // 3]
        c_i = coefs[i][0] >> 8
        c_q = coefs[i][1] >> 8
        total_i += c_i * b[0] - c_q * b[1]
        total_q += c_i * b[1] + c_q * b[0]
    return sat(rnd((total_i, total_q), 10), 16)


def residual(rx, e):
    return sat(csub(rx, e), 16)


def pim_channel_rx(true_coefs, tx_samples, base_lags, noise_seed, noise_rms=8.0,
                   tx_valid=None, lanes=DEFAULT_LANES):
    """Return RX samples sat(noise + estimate) of a PIM channel with the given coefficients."""
    lags = lags_for(lanes)
    base_lags = clamp_base_lags(base_lags, lags)
    generator = random.Random(noise_seed)
    history = deque([ZERO_TERMS] * (lags + FIRST_LAG), maxlen=lags + FIRST_LAG)
    rx = []
    for n, tx4 in enumerate(tx_samples):
        valid = tx_valid[n] if tx_valid is not None else (1, 1, 1, 1)
        history.appendleft(basis_terms(tx4, valid))
        noise = (round(generator.gauss(0.0, noise_rms)), round(generator.gauss(0.0, noise_rms)))
        rx.append(sat(cadd(noise, estimate(true_coefs, history, base_lags)), 16))
    return rx


def random_tx(count, seed, rms=8000.0):
    """Return count TX slots of four Gaussian paths, clipped to 16 bits."""
    generator = random.Random(seed)

    def draw():
        return sat_int(round(generator.gauss(0.0, rms)), 16)

    return [tuple((draw(), draw()) for _ in range(4)) for _ in range(count)]


def full_scale_tx(count, seed):
    """Return count TX slots with every part uniform over the whole 16-bit range."""
    generator = random.Random(seed)

    def draw():
        return generator.randint(-32768, 32767)

    return [tuple((draw(), draw()) for _ in range(4)) for _ in range(count)]


def corner_tx(count, seed):
    """Return count TX slots with every part at +-32767, which drives every term to full scale."""
    generator = random.Random(seed)

    def draw():
        return generator.choice((-32767, 32767))

    return [tuple((draw(), draw()) for _ in range(4)) for _ in range(count)]


def random_coefs(seed, magnitude=1 << 18):
    """Return 24 coefficients with parts uniform in +-magnitude and the low 8 bits clear."""
    generator = random.Random(seed)

    def draw():
        return (generator.randint(-magnitude, magnitude) >> 8) << 8

    return [(draw(), draw()) for _ in range(TAPS)]


# Channel partition

def acc_location(word):
    """Return (macro, address) of a long-term sum word."""
    return word % 3, word // 3


class ChannelModel:
    """Slot-by-slot model of one channel partition.

    Slot 0 is the first call of step(). Configuration set through the
    attributes (corr_en, track_en, mu, base_lags) is the value in force for
    the slots stepped after it.
    """

    def __init__(self, lanes=DEFAULT_LANES):
        self.lanes = lanes
        self.lags = lags_for(lanes)
        self.corr_en = False
        self.track_en = False
        self.mu = 4
        self.base_lags = (0,) * TERMS
        self.coefs = [ZERO] * TAPS
        self.sums = [ZERO] * (TERMS * self.lags)
        self.overflow = False
        self.coef_saturated = False
        self.counted_windows = 0
        self.slot = 0
        self.history = deque([ZERO_TERMS] * (self.lags + FIRST_LAG), maxlen=self.lags + FIRST_LAG)
        self.lag_history = deque([self.base_lags] * 3, maxlen=3)
        self.outputs = deque([SlotOutput(ZERO, False)] * RX_LATENCY)
        self.partial = None
        self.last_partial = None
        self.window_corr_en = False
        self.window_track_en = False
        self.pending_updates = {}
        self.pending_load = None
        self.blocked_windows = set()
        self.residuals = []

    # Configuration and commands

    def set_base_lags(self, base_lags):
        self.base_lags = clamp_base_lags(base_lags, self.lags)

    def load(self, coefs):
        """Switch a shadow set in before the sample of the next step()."""
        self.pending_load = [sat(c, 24) for c in coefs]

    def clear(self):
        self.sums = [ZERO] * (TERMS * self.lags)
        self.overflow = False
        self.coef_saturated = False

    def status(self):
        count = self.counted_windows & 0x1FFF
        return int(self.overflow) | (int(self.coef_saturated) << 1) | (count << 3)

    def read_word(self, address):
        """Return (I, Q) of a read-back word."""
        if address < TERMS * self.lags:
            return self.sums[address]
        if COEF_WORD <= address < COEF_WORD + TAPS:
            return self.coefs[address - COEF_WORD]
        return ZERO

    # Sample slot

    def step(self, tx4, tx_valid, rx, rx_valid):
        """Run one slot and return the corrected output driven in it (sample slot - 6)."""
        return self.step_terms(basis_terms(tx4, tx_valid), rx, rx_valid)

    def step_terms(self, terms, rx, rx_valid):
        n = self.slot
        window = n // WINDOW

        # Switch shadow set, then due update
        if self.pending_load is not None:
            self.coefs = self.pending_load
            self.pending_load = None
            self.pending_updates.clear()
            self.blocked_windows.add(window)
        if n in self.pending_updates:
            self.apply_update(self.pending_updates.pop(n))

        # Estimate and subtract
        self.history.appendleft(terms)
        self.lag_history.appendleft(self.base_lags)
        rx_sample = rx if rx_valid else ZERO
        r = residual(rx_sample, estimate(self.coefs, self.history, self.base_lags, self.lag_history))
        corr_r = r if rx_valid else ZERO
        self.residuals.append(corr_r)

        # Open window
        if n % WINDOW == 0:
            self.partial = [[0, 0] for _ in range(TERMS * self.lags)]
            self.window_corr_en = self.corr_en
            self.window_track_en = self.track_en

        # Accumulate partial sums
        r_i, r_q = corr_r
        if r_i or r_q:
            for t in range(TERMS):
                for j in range(self.lags):
                    b = self.history[FIRST_LAG + j][t]
                    s_i = -1 if b[0] < 0 else 1
                    s_q = -1 if b[1] < 0 else 1
                    entry = self.partial[t * self.lags + j]
                    entry[0] += r_i * s_i + r_q * s_q
                    entry[1] += r_q * s_i - r_i * s_q

        # Close window
        if n % WINDOW == WINDOW - 1:
            self.close_window(window)

        driven = self.outputs.popleft()
        self.outputs.append(SlotOutput(r if rx_valid else ZERO, bool(rx_valid)))
        self.slot += 1
        return driven

    def close_window(self, window):
        partial = [tuple(entry) for entry in self.partial]
        self.last_partial = partial
        if self.window_corr_en and self.corr_en:
            self.counted_windows += 1
            for v, p in enumerate(partial):
                total = cadd(self.sums[v], p)
                limited = sat(total, 32)
                if limited != total:
                    self.overflow = True
                self.sums[v] = limited
        used = self.window_track_en and self.track_en and window not in self.blocked_windows
        self.blocked_windows.discard(window)
        if used:
            steps = []
            for i in range(TAPS):
                j = self.base_lags[i // 3] + i % 3
                steps.append(rnd(partial[(i // 3) * self.lags + j], self.mu))
            self.pending_updates[WINDOW * window + UPDATE_DELAY] = steps

    def apply_update(self, steps):
        for i in range(TAPS):
            total = cadd(self.coefs[i], steps[i])
            limited = sat(total, 24)
            if limited != total:
                self.coef_saturated = True
            self.coefs[i] = limited


# Capture

def capture_memory(captured_tx, captured_rx):
    """Return the four capture macros as 256 words of 128 bits each."""
    macros = [[0] * (CAPTURE_SAMPLES // 2) for _ in range(4)]
    for m in range(CAPTURE_SAMPLES):
        tx_word = 0
        rx_word = 0
        for p in range(4):
            tx_word |= pack_sample(captured_tx[m][p]) << (32 * p)
            rx_word |= pack_sample(captured_rx[m][p]) << (32 * p)
        macros[m % 2][m // 2] = tx_word
        macros[2 + m % 2][m // 2] = rx_word
    return macros


def capture_address(m, path):
    """Return the register byte address of captured sample m, path 0 to 3 TX, 4 to 7 RX."""
    return 0x4000 + 4 * (8 * m + path)


# Least-squares refinement

def refine(captured_tx, captured_rx, base_lags, start_coefs, sweeps, lanes=DEFAULT_LANES):
    """Return (gram, xcorr, solutions, diag_skip) for a 512-sample capture.

    captured_tx[m] and captured_rx[m] hold four (I, Q) samples each,
    start_coefs[c] the 24 coefficients of channel c, sweeps the CTRL field.
    """
    lags = lags_for(lanes)
    base_lags = clamp_base_lags(base_lags, lags)
    count = len(captured_tx)
    phi = [basis_terms(captured_tx[m]) for m in range(count)]

    # Build regressors
    regressors = []
    for i in range(TAPS):
        d = tap_lag(i, base_lags)
        t = i // 3
        regressors.append([phi[m - d][t] if m >= d else ZERO for m in range(count)])

    # Sum Gram matrix
    gram = [[ZERO] * TAPS for _ in range(TAPS)]
    for a in range(TAPS):
        for b in range(TAPS):
            total = (0, 0)
            for ua, ub in zip(regressors[a], regressors[b]):
                total = cadd(total, cmul(ua, conj(ub)))
            gram[a][b] = shift_right(total, 2)

    # Sum cross-correlations
    xcorr = [[ZERO] * TAPS for _ in range(4)]
    for c in range(4):
        for i in range(TAPS):
            total = (0, 0)
            for m in range(count):
                total = cadd(total, cmul(captured_rx[m][c], conj(regressors[i][m])))
            xcorr[c][i] = shift_right(total, 6)

    # Run Gauss-Seidel sweeps
    diag_skip = False
    solutions = []
    for c in range(4):
        coefs = [tuple(start_coefs[c][i]) for i in range(TAPS)]
        for _ in range(sweeps + 1):
            for i in range(TAPS):
                diagonal = gram[i][i][0]
                if diagonal < DIAG_THRESHOLD:
                    coefs[i] = ZERO
                    diag_skip = True
                    continue
                numerator = (xcorr[c][i][0] << 22, xcorr[c][i][1] << 22)
                for a in range(TAPS):
                    if a != i:
                        numerator = csub(numerator, cmul(gram[a][i], coefs[a]))
                coefs[i] = sat((trunc_div(numerator[0], diagonal),
                                trunc_div(numerator[1], diagonal)), 24)
        solutions.append(coefs)
    return gram, xcorr, solutions, diag_skip


def refine_words(gram, xcorr, solutions):
    """Return the 768 refinement memory words as (I, Q) pairs."""
    words = []
    for a in range(TAPS):
        words.extend(gram[a])
    for c in range(4):
        words.extend(xcorr[c])
    for c in range(4):
        words.extend(solutions[c])
    return words


OKAY = 0
SLVERR = 2


def refine_read(words, address, status):
    """Return (response, data) of a REFINE read at a byte address from 0x8000.

    status is STATUS as a read at the same edge returns it. While bit 0, 1 or
    2 shows a command of the refinement unit, the store clear included, the
    read is refused with SLVERR and data 0.
    """
    offset = address - 0x8000
    if offset < 0 or offset >= 8 * len(words) or offset % 4:
        raise ValueError(f"no REFINE word at {address:#x}")
    if status & 0x7:
        return SLVERR, 0
    value = words[offset // 8][(offset // 4) % 2]
    return OKAY, value & 0xFFFFFFFF


def refine_memory(gram, xcorr, solutions):
    """Return the three refinement macros as 256 words of 64 bits each."""
    macros = [[0] * 256 for _ in range(3)]
    for w, value in enumerate(refine_words(gram, xcorr, solutions)):
        macros[w // 256][w % 256] = pack_sample(value, 32)
    return macros


# Top level

class PimcModel:
    """Four channels sharing one basis, with capture, coefficient store and refinement."""

    def __init__(self, lanes=DEFAULT_LANES):
        self.lanes = lanes
        self.channels = [ChannelModel(lanes) for _ in range(4)]
        self.coef_store = [[ZERO] * TAPS for _ in range(4)]
        self.captured_tx = []
        self.captured_rx = []
        self.capture_left = 0
        self.diag_skip = False
        self.refine_result = None

    def configure(self, corr_en=None, track_en=None, mu=None, base_lags=None):
        for channel in self.channels:
            if corr_en is not None:
                channel.corr_en = bool(corr_en)
            if track_en is not None:
                channel.track_en = bool(track_en)
            if mu is not None:
                channel.mu = mu
            if base_lags is not None:
                channel.set_base_lags(base_lags)

    def start_capture(self):
        """Record the next 512 slots."""
        self.captured_tx = []
        self.captured_rx = []
        self.capture_left = CAPTURE_SAMPLES

    def step(self, tx4, tx_valid, rx4, rx_valid):
        terms = basis_terms(tx4, tx_valid)
        if self.capture_left:
            self.captured_tx.append(tuple(tx4[p] if tx_valid[p] else ZERO for p in range(4)))
            self.captured_rx.append(tuple(rx4[c] if rx_valid[c] else ZERO for c in range(4)))
            self.capture_left -= 1
        return [channel.step_terms(terms, rx4[c], rx_valid[c])
                for c, channel in enumerate(self.channels)]

    def load(self):
        for c, channel in enumerate(self.channels):
            channel.load(self.coef_store[c])

    def refine(self, sweeps=3):
        """Solve from the last capture, update the store and load every channel."""
        self.diag_skip = False
        result = refine(self.captured_tx, self.captured_rx, self.channels[0].base_lags,
                        self.coef_store, sweeps, self.lanes)
        self.refine_result = result
        self.diag_skip = result[3]
        self.coef_store = [list(solution) for solution in result[2]]
        self.load()
        return result

    def clear(self):
        for channel in self.channels:
            channel.clear()
