"""Bit-exact model of the Moorhen-DET detector."""

from functools import lru_cache

STATES = 16
BRANCHES = 64
WINDOW = 64

METRIC_BITS = 9
METRIC_MOD = 1 << METRIC_BITS
MAG_LIMIT = 22
GAMMA_MAX = 127


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return low if value < low else high if value > high else value


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def signed_field(word, lsb, bits=6):
    return wrap(word >> lsb, bits)


# Predictor words

def unpack_word(word):
    """Fields (a1, a2, x, m, o) of one predictor word."""
    return tuple(signed_field(word, lsb) for lsb in (0, 6, 12, 18, 24))


def pack_word(a1, a2, x, m, o):
    word = 0
    for value, lsb in zip((a1, a2, x, m, o), (0, 6, 12, 18, 24)):
        if not -32 <= value <= 31:
            raise ValueError(f"predictor field {value} out of range")
        word |= (value & 63) << lsb
    return word


def unpack_set(coef_words, nctx):
    return _unpack_set(tuple(coef_words), nctx)


@lru_cache(maxsize=64)
def _unpack_set(coef_words, nctx):
    if len(coef_words) != 2 * nctx:
        raise ValueError(f"a set holds {2 * nctx} words, got {len(coef_words)}")
    return tuple(unpack_word(word) for word in coef_words)


# Trellis

def context(nctx, bit, state):
    if nctx == 8:
        return 4 * bit + state
    if nctx == 4:
        return 2 * bit + (state >> 1)
    raise ValueError(f"NCTX must be 4 or 8, got {nctx}")


def branch_fields(g):
    """(s0, b0, s1, b1) of branch g."""
    return g & 3, (g >> 2) & 1, (g >> 3) & 3, (g >> 5) & 1


def branch_from_state(g):
    s0, _, s1, _ = branch_fields(g)
    return s0 + 4 * s1


def branch_to_state(g):
    s0, b0, s1, b1 = branch_fields(g)
    return (2 * b0 + (s0 >> 1)) + 4 * (2 * b1 + (s1 >> 1))


FROM_STATE = [branch_from_state(g) for g in range(BRANCHES)]
TO_STATE = [branch_to_state(g) for g in range(BRANCHES)]
BRANCHES_INTO = [[g for g in range(BRANCHES) if TO_STATE[g] == s] for s in range(STATES)]
BRANCHES_OUT_OF = [[g for g in range(BRANCHES) if FROM_STATE[g] == s] for s in range(STATES)]
BRANCH_BIT0 = [(g >> 2) & 1 for g in range(BRANCHES)]
BRANCH_BIT1 = [(g >> 5) & 1 for g in range(BRANCHES)]


def branch_contexts(nctx):
    """(c0, c1) of every branch."""
    table = []
    for g in range(BRANCHES):
        s0, b0, s1, b1 = branch_fields(g)
        table.append((context(nctx, b0, s0), context(nctx, b1, s1)))
    return table


_CONTEXTS = {4: branch_contexts(4), 8: branch_contexts(8)}


def newest_bit(nctx, c):
    return c >> 2 if nctx == 8 else c >> 1


# Branch-metric unit

def residuals(y, y_d1, y_d2, coef_words, nctx):
    """r_t(c) for entry i = t * nctx + c.

    y, y_d1 and y_d2 are (track 0, track 1) pairs of the samples of steps
    k, k-1 and k-2.
    """
    fields = unpack_set(coef_words, nctx)
    out = []
    for track in (0, 1):
        for c in range(nctx):
            a1, a2, _, m, _ = fields[track * nctx + c]
            value = y[track] - m - ((a1 * y_d1[track]) >> 4) - ((a2 * y_d2[track]) >> 4)
            out.append(saturate(value, 7))
    return out


def joint_errors(r, coef_words, nctx):
    """(e0, e1) for every (c0, c1) pair, indexed [c0][c1]."""
    fields = unpack_set(coef_words, nctx)
    table = []
    for c0 in range(nctx):
        row = []
        r0 = r[c0]
        x0 = fields[c0][2]
        for c1 in range(nctx):
            r1 = r[nctx + c1]
            x1 = fields[nctx + c1][2]
            row.append((r0 - ((x0 * r1) >> 4), r1 - ((x1 * r0) >> 4)))
        table.append(row)
    return table


def square_term(error):
    magnitude = min(abs(error), MAG_LIMIT)
    return (magnitude * magnitude) >> 2


def prior_term(la, bit):
    return max(la, 0) if bit else max(-la, 0)


_SQUARE = [square_term(error) for error in range(-256, 256)]


def branch_metrics(r, la0, la1, coef_words, nctx):
    """gamma(g) of the 64 branches from the residuals and the priors."""
    fields = unpack_set(coef_words, nctx)
    errors = joint_errors(r, coef_words, nctx)
    square = _SQUARE
    base1 = [fields[nctx + c1][4] + prior_term(la1, newest_bit(nctx, c1)) for c1 in range(nctx)]
    pair = []
    for c0 in range(nctx):
        base0 = fields[c0][4] + prior_term(la0, newest_bit(nctx, c0))
        row = []
        for c1 in range(nctx):
            e0, e1 = errors[c0][c1]
            total = square[e0 + 256] + square[e1 + 256] + base0 + base1[c1]
            row.append(0 if total < 0 else GAMMA_MAX if total > GAMMA_MAX else total)
        pair.append(row)
    return [pair[c0][c1] for c0, c1 in _CONTEXTS[nctx]]


# Add-compare-select

def keep_exact(metric_i, gamma_i, metric_j, gamma_j):
    """Ten-bit difference compare, true when candidate i is kept."""
    return wrap(metric_i - metric_j, METRIC_BITS) + (gamma_i - gamma_j) <= 0


def keep_plain(metric_i, gamma_i, metric_j, gamma_j):
    """Nine-bit modulo compare of the sums. It is wrong beyond 255 and is
    kept only to show the failure."""
    return wrap((metric_i + gamma_i) - (metric_j + gamma_j), METRIC_BITS) <= 0


_KEEP = {"exact": keep_exact, "plain": keep_plain}


def acs_step(metrics, gamma, backward=False, compare="exact"):
    """One hardware ACS update of the 16 nine-bit metrics."""
    keep = _KEEP[compare]
    out = []
    for state in range(STATES):
        if backward:
            candidates = [(metrics[TO_STATE[g]], gamma[g]) for g in BRANCHES_OUT_OF[state]]
        else:
            candidates = [(metrics[FROM_STATE[g]], gamma[g]) for g in BRANCHES_INTO[state]]
        best_metric, best_gamma = candidates[0]
        for metric, gamma_j in candidates[1:]:
            if not keep(best_metric, best_gamma, metric, gamma_j):
                best_metric, best_gamma = metric, gamma_j
        out.append((best_metric + best_gamma) % METRIC_MOD)
    return out


def acs_step_unbounded(metrics, gamma, backward=False):
    """Reference ACS on plain integers."""
    if backward:
        return [min(gamma[g] + metrics[TO_STATE[g]] for g in BRANCHES_OUT_OF[state])
                for state in range(STATES)]
    return [min(metrics[FROM_STATE[g]] + gamma[g] for g in BRANCHES_INTO[state])
            for state in range(STATES)]


def metric_spread(metrics):
    """Largest minus smallest of modulo metrics, exact up to 255."""
    return min(max((m - base) % METRIC_MOD for m in metrics) for base in metrics)


# LLR unit

def _marginalize(alpha_ref, gamma, beta_ref):
    best = [[None, None], [None, None]]
    for g in range(BRANCHES):
        total = alpha_ref[FROM_STATE[g]] + gamma[g] + beta_ref[TO_STATE[g]]
        for track, bit in ((0, BRANCH_BIT0[g]), (1, BRANCH_BIT1[g])):
            current = best[track][bit]
            if current is None or total < current:
                best[track][bit] = total
    return best[0][1] - best[0][0], best[1][1] - best[1][0]


def llr_values(alpha, gamma, beta):
    """A-posteriori (L0, L1) from nine-bit alpha_k, gamma_k and beta_k+1."""
    alpha_ref = [wrap(a - alpha[0], METRIC_BITS) for a in alpha]
    beta_ref = [wrap(b - beta[0], METRIC_BITS) for b in beta]
    return _marginalize(alpha_ref, gamma, beta_ref)


def llr_values_unbounded(alpha, gamma, beta):
    alpha_ref = [a - alpha[0] for a in alpha]
    beta_ref = [b - beta[0] for b in beta]
    return _marginalize(alpha_ref, gamma, beta_ref)


def extrinsic(llr, la0, la1):
    return saturate(llr[0] - la0, 6), saturate(llr[1] - la1, 6)


def llr_step(alpha, gamma, beta, la0, la1):
    """Extrinsic (le0, le1) of one step, as the LLR unit delivers it."""
    return extrinsic(llr_values(alpha, gamma, beta), la0, la1)


# Clip level

CLIP_MAX = 31


def check_level(level):
    if not 0 <= level <= CLIP_MAX:
        raise ValueError(f"clip level must be 0 to {CLIP_MAX}, got {level}")


def clip(value, level):
    """A saturated LLR limited to -level..+level. Level 0 leaves it alone."""
    check_level(level)
    if level == 0:
        return value
    return -level if value < -level else level if value > level else value


def clip_window(outputs, level):
    """(le0, le1) pairs of one window clipped at its level."""
    return [(clip(le0, level), clip(le1, level)) for le0, le1 in outputs]


# Sector

def window_bounds(n_steps):
    """(first, end) step of every window of a sector."""
    return [(first, min(first + WINDOW, n_steps)) for first in range(0, n_steps, WINDOW)]


def output_order(n_steps):
    order = []
    for first, end in window_bounds(n_steps):
        order.extend(range(end - 1, first - 1, -1))
    return order


def window_levels(levels, n_steps):
    """Clip level of every window, from one level for the sector or one per window."""
    count = len(window_bounds(n_steps))
    if isinstance(levels, int):
        levels = [levels] * count
    levels = list(levels)
    if len(levels) != count:
        raise ValueError(f"{count} windows need {count} levels, got {len(levels)}")
    for level in levels:
        check_level(level)
    return levels


def clip_outputs(outputs, n_steps, levels):
    """Sector outputs in output order, each window clipped at its own level."""
    clipped = []
    for (first, end), level in zip(window_bounds(n_steps), window_levels(levels, n_steps)):
        start = len(clipped)
        clipped.extend(clip_window(outputs[start:start + end - first], level))
    return clipped


def check_steps(steps):
    for k, step in enumerate(steps):
        if len(step) != 4 or any(not -32 <= value <= 31 for value in step):
            raise ValueError(f"step {k} is not four 6-bit values: {step}")


def sector_branch_metrics(steps, coef_words, nctx):
    """Residuals and gamma of every step. Samples before the sector are 0."""
    check_steps(steps)
    residual_list = []
    gamma_list = []
    previous = (0, 0)
    before = (0, 0)
    for y0, y1, la0, la1 in steps:
        current = (y0, y1)
        r = residuals(current, previous, before, coef_words, nctx)
        residual_list.append(r)
        gamma_list.append(branch_metrics(r, la0, la1, coef_words, nctx))
        before, previous = previous, current
    return residual_list, gamma_list


def trace_sector(steps, coef_words, nctx, arithmetic="exact", levels=0):
    """Run the windowed schedule of one sector and keep every intermediate.

    arithmetic is "exact" (hardware, ten-bit compare), "plain" (hardware
    with the faulty nine-bit compare) or "unbounded" (plain integers).
    levels is the LLR_CLIP level of the whole sector or a list with one
    level per window.
    """
    if arithmetic == "unbounded":
        def step_acs(metrics, gamma, backward):
            return acs_step_unbounded(metrics, gamma, backward)
        step_llr = llr_values_unbounded
    else:
        def step_acs(metrics, gamma, backward):
            return acs_step(metrics, gamma, backward, arithmetic)
        step_llr = llr_values

    residual_list, gamma_list = sector_branch_metrics(steps, coef_words, nctx)
    n_steps = len(steps)
    zero = [0] * STATES

    # forward over the whole sector
    alpha = [zero]
    for k in range(n_steps):
        alpha.append(step_acs(alpha[-1], gamma_list[k], False))

    # acquisition and backward, window by window
    windows = window_bounds(n_steps)
    beta = [None] * n_steps
    boundary = [None] * len(windows)
    llr = [None] * n_steps
    order = []
    for w, (first, end) in enumerate(windows):
        if w + 1 < len(windows):
            next_first, next_end = windows[w + 1]
            metrics = zero
            for k in range(next_end - 1, next_first - 1, -1):
                metrics = step_acs(metrics, gamma_list[k], True)
        else:
            metrics = zero
        boundary[w] = metrics
        for k in range(end - 1, first - 1, -1):
            beta[k] = metrics
            llr[k] = step_llr(alpha[k], gamma_list[k], metrics)
            order.append(k)
            metrics = step_acs(metrics, gamma_list[k], True)

    # beta[k] holds beta_k+1 as the LLR unit of step k sees it
    saturated = [extrinsic(llr[k], steps[k][2], steps[k][3]) for k in order]
    outputs = clip_outputs(saturated, n_steps, levels)
    return {
        "residuals": residual_list,
        "gamma": gamma_list,
        "alpha": alpha,
        "beta": beta,
        "boundary": boundary,
        "llr": llr,
        "order": order,
        "saturated": saturated,
        "levels": window_levels(levels, n_steps),
        "outputs": outputs,
    }


def decode_sector(steps, coef_words, nctx, arithmetic="exact", levels=0):
    """Extrinsic (le0, le1) of one sector in output order, clipped at levels."""
    return trace_sector(steps, coef_words, nctx, arithmetic, levels)["outputs"]
