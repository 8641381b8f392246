# Optical-flow engine reference model

import numpy as np

WEIGHTS = np.array([1, 2, 3, 4, 5, 6, 5, 4, 3, 2, 1], dtype=np.int64)
INVALID = -32768
ROW_BLOCK = 64


class Job:
    def __init__(self, rows, stripe_cols, stripes, camera=0, threshold=16):
        self.rows = rows
        self.stripe_cols = stripe_cols
        self.stripes = stripes
        self.camera = camera
        self.threshold = threshold

        if not (16 <= rows <= 1080 and rows % 4 == 0):
            raise ValueError(f"FRAME_ROWS {rows} out of range")
        if not (8 <= stripe_cols <= 120 and stripe_cols % 2 == 0):
            raise ValueError(f"STRIPE_COLS {stripe_cols} out of range")
        if not 1 <= stripes <= 15:
            raise ValueError(f"STRIPES {stripes} out of range")
        if not (0 <= camera <= 7 and 0 <= threshold <= 0xFFFF):
            raise ValueError("camera or threshold out of range")

    @property
    def width(self):
        return 4 * self.stripe_cols * self.stripes

    @property
    def fine_rows(self):
        return self.rows // 2

    @property
    def coarse_rows(self):
        return self.rows // 4

    @property
    def beats(self):
        k = self.stripe_cols
        return self.stripes * (self.coarse_rows * k // 2 + self.fine_rows * k)


def check_width(values, bits, signed, name):
    # Stop where a value outgrows its stated width, so that no case relies on a wider datapath.
    low = -(1 << (bits - 1)) if signed else 0
    high = (1 << (bits - 1)) - 1 if signed else (1 << bits) - 1
    if values.size and (values.min() < low or values.max() > high):
        raise AssertionError(f"{name} exceeds {bits} bits")


def average(pixels):
    return (pixels[0::2, 0::2] + pixels[0::2, 1::2]
            + pixels[1::2, 0::2] + pixels[1::2, 1::2] + 2) >> 2


def stripe_levels(frame, job, stripe):
    k = job.stripe_cols

    # replicate edge columns as the DMA does
    columns = np.clip(4 * k * stripe - 48 + np.arange(4 * k + 96), 0, job.width - 1)
    pixels = frame[:, columns].astype(np.int64)

    fine = average(pixels)
    coarse = average(fine)
    return fine, coarse


def gradients(previous, current, rows, first, pairs, offsets):
    level_rows = previous.shape[0]
    y = np.asarray(rows)[:, None, None, None]
    i = np.arange(-6, 7)[None, None, :, None]
    x = first + 2 * np.arange(pairs)[None, :, None, None]
    k = np.arange(-1, 3)[None, None, None, :]
    dx = offsets[:, :, 0][:, :, None, None]
    dy = offsets[:, :, 1][:, :, None, None]

    # fetch the pair's 13 rows of four columns, rows clamped after the warp
    a = previous[np.clip(y + i, 0, level_rows - 1), x + k]
    b = current[np.clip(y + i + dy, 0, level_rows - 1), x + k + dx]
    m = a + b
    check_width(m, 9, False, "M")

    ix = m[:, :, 1:12, 2:4] - m[:, :, 1:12, 0:2]
    iy = m[:, :, 2:13, 1:3] - m[:, :, 0:11, 1:3]
    it = b[:, :, 1:12, 1:3] - a[:, :, 1:12, 1:3]
    check_width(ix, 10, True, "Ix")
    check_width(iy, 10, True, "Iy")
    check_width(it, 9, True, "It")
    return ix, iy, it


def products(ix, iy, it):
    return {
        "xx": ix * ix,
        "yy": iy * iy,
        "xy": ix * iy,
        "xt": ix * it,
        "yt": iy * it,
    }


def column_sums(product):
    # weight the 11 rows, then lay the pairs out as consecutive columns
    sums = np.tensordot(product, WEIGHTS, axes=([2], [0]))
    return sums.reshape(sums.shape[0], -1)


def window_sums(column):
    width = column.shape[1] - 10
    total = np.zeros((column.shape[0], width), dtype=np.int64)
    for k in range(11):
        total += WEIGHTS[k] * column[:, k:k + width]
    return total


def window_sums_recurrence(column):
    rows, count = column.shape
    zero = np.zeros(rows, dtype=np.int64)

    def at(j):
        return column[:, j] if 0 <= j < count else zero

    # start seven columns left of the first, where both S and D are zero
    total = zero.copy()
    difference = zero.copy()
    result = []
    for centre in range(-7, count - 5):
        if centre >= 5:
            result.append(total.copy())
        total = total + difference
        difference = difference + at(centre + 7) - 2 * at(centre + 1) + at(centre - 5)
    return np.stack(result, axis=1)


def divide(n, det):
    safe = np.where(det > 0, det, 1)
    q = np.minimum(32767, (1024 * np.abs(n) + safe // 2) // safe)
    return np.sign(n) * q


def solve_terms(axx, ayy, axy, bx, by, threshold, divider=divide):
    axx, ayy, axy, bx, by = (np.asarray(v, dtype=np.int64) for v in (axx, ayy, axy, bx, by))
    det = axx * ayy - axy * axy
    nx = axy * by - ayy * bx
    ny = axy * bx - axx * by
    check_width(det, 43, True, "det")
    check_width(nx, 43, True, "nx")
    check_width(ny, 43, True, "ny")

    valid = (det > 0) & (det >= threshold * 65536)
    vx = np.where(valid, divider(nx, det), INVALID)
    vy = np.where(valid, divider(ny, det), INVALID)
    return vx, vy, valid


def solve(sums, threshold, divider=divide):
    for name, value in sums.items():
        check_width(value, 30, True, "S" + name)
    scaled = {name: value >> 8 for name, value in sums.items()}
    return solve_terms(scaled["xx"], scaled["yy"], scaled["xy"], scaled["xt"], scaled["yt"],
                       threshold, divider)


def coarse_offset(v, valid):
    return np.where(valid, np.clip((v + 128) >> 8, -2, 2), 0)


def solve_level(previous, current, first, pairs, offsets, threshold, divider=divide):
    level_rows = previous.shape[0]
    vx = []
    vy = []
    valid = []
    peaks = dict.fromkeys(("xx", "yy", "xy", "xt", "yt"), 0)

    # work through row blocks to bound memory
    for start in range(0, level_rows, ROW_BLOCK):
        rows = np.arange(start, min(start + ROW_BLOCK, level_rows))
        terms = gradients(previous, current, rows, first, pairs, offsets[rows])
        sums = {}
        for name, product in products(*terms).items():
            column = column_sums(product)
            check_width(column, 25, True, "CS" + name)
            sums[name] = window_sums(column)
            peaks[name] = max(peaks[name], int(np.abs(sums[name]).max()))
        block = solve(sums, threshold, divider)
        vx.append(block[0])
        vy.append(block[1])
        valid.append(block[2])
    return np.concatenate(vx), np.concatenate(vy), np.concatenate(valid), peaks


def coarse_row_of(y):
    return y // 2


def coarse_column_of(u):
    return u // 2


class StripeResult:
    pass


def run_stripe(previous, current, job, stripe, offset_row=coarse_row_of,
               offset_column=coarse_column_of, divider=divide):
    k = job.stripe_cols
    result = StripeResult()
    fine_prev, coarse_prev = stripe_levels(previous, job, stripe)
    fine_cur, coarse_cur = stripe_levels(current, job, stripe)

    # solve the coarse level, columns 8 to K+15
    coarse_pairs = (k + 18) // 2
    zero = np.zeros((job.coarse_rows, coarse_pairs, 2), dtype=np.int64)
    coarse_vx, coarse_vy, coarse_valid, coarse_peaks = solve_level(
        coarse_prev, coarse_cur, 3, coarse_pairs, zero, job.threshold, divider)
    result.coarse_vx = coarse_vx[:, 4:k + 4]
    result.coarse_vy = coarse_vy[:, 4:k + 4]
    result.coarse_valid = coarse_valid[:, 4:k + 4]

    # round the offsets of coarse local columns 9 to K+14
    stored = np.stack([coarse_offset(coarse_vx[:, 1:k + 7], coarse_valid[:, 1:k + 7]),
                       coarse_offset(coarse_vy[:, 1:k + 7], coarse_valid[:, 1:k + 7])], axis=2)
    result.offsets = stored

    # warp the fine pair at 18 + 2p by coarse column 9 + p
    fine_pairs = k + 6
    rows = np.array([offset_row(y) for y in range(job.fine_rows)])
    pair_offsets = stored[rows]
    fine_vx, fine_vy, fine_valid, fine_peaks = solve_level(
        fine_prev, fine_cur, 18, fine_pairs, 2 * pair_offsets, job.threshold, divider)
    result.peaks = {name: max(coarse_peaks[name], fine_peaks[name]) for name in fine_peaks}

    # add the offset of their own pair to output columns 24 to 2K+23
    columns = np.array([offset_column(u) for u in range(24, 2 * k + 24)])
    own = pair_offsets[:, columns - 9]
    valid = fine_valid[:, 1:2 * k + 1]
    result.fine_vx = np.where(valid,
                              np.clip(fine_vx[:, 1:2 * k + 1] + 512 * own[:, :, 0], -32767, 32767),
                              INVALID)
    result.fine_vy = np.where(valid,
                              np.clip(fine_vy[:, 1:2 * k + 1] + 512 * own[:, :, 1], -32767, 32767),
                              INVALID)
    result.fine_valid = valid
    return result


def pack_vectors(vx, vy):
    words = (vx.astype(np.uint64) & 0xFFFF) | ((vy.astype(np.uint64) & 0xFFFF) << 16)
    return words[:, 0::2] | (words[:, 1::2] << 32)


def stripe_beats(result, job):
    k = job.stripe_cols
    coarse = pack_vectors(result.coarse_vx, result.coarse_vy)
    fine = pack_vectors(result.fine_vx, result.fine_vy).reshape(job.coarse_rows, 2 * k)

    # send coarse row q, then fine rows 2q and 2q+1
    block = k // 2 + 2 * k
    data = np.concatenate([coarse, fine], axis=1)
    last = np.zeros(block, dtype=np.uint8)
    last[[k // 2 - 1, k // 2 + k - 1, block - 1]] = 1
    level = np.zeros(block, dtype=np.uint8)
    level[:k // 2] = 1
    return data.ravel(), np.tile(last, job.coarse_rows), np.tile(level, job.coarse_rows)


class Output:
    pass


def run(previous, current, job, offset_row=coarse_row_of, offset_column=coarse_column_of,
        divider=divide):
    for frame in (previous, current):
        if frame.shape != (job.rows, job.width):
            raise ValueError(f"frame is {frame.shape}, job needs {(job.rows, job.width)}")

    output = Output()
    output.stripes = []
    data = []
    last = []
    level = []
    for stripe in range(job.stripes):
        result = run_stripe(previous, current, job, stripe, offset_row, offset_column, divider)
        output.stripes.append(result)
        beats = stripe_beats(result, job)
        data.append(beats[0])
        last.append(beats[1])
        level.append(beats[2])

    output.tdata = np.concatenate(data)
    output.tlast = np.concatenate(last)
    output.tuser = (np.concatenate(level) << 1) | (job.camera << 2)
    output.tuser[0] |= 1
    assert output.tdata.size == job.beats
    return output


def flow_fields(output, job):
    # gather the stripes' outputs into frame-wide fine and coarse fields
    fine = [np.concatenate([getattr(r, name) for r in output.stripes], axis=1)
            for name in ("fine_vx", "fine_vy", "fine_valid")]
    coarse = [np.concatenate([getattr(r, name) for r in output.stripes], axis=1)
              for name in ("coarse_vx", "coarse_vy", "coarse_valid")]
    return fine, coarse
