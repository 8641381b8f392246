# Reference model self-checks

import os
import sys
import tempfile
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_cases  # noqa: E402
import ofe_model  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
failures = []


def report(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
    if not passed:
        failures.append(name)


def run_check(check, args):
    try:
        return check(*args)
    except Exception as error:
        return None, f"raised {type(error).__name__}: {error}"


def expect_pass(name, check, *args):
    passed, detail = run_check(check, args)
    report(name, passed is True, detail)


def expect_fail(name, check, *args):
    # a check fed a deliberately wrong input must notice it
    passed, detail = run_check(check, args)
    report(name, passed is False, ("noticed, " if passed is False else "missed, ") + detail)


# window sums

def late_recurrence(column):
    # feed the column sums one column late
    return ofe_model.window_sums_recurrence(np.roll(column, 1, axis=1))


def check_recurrence(recurrence, columns):
    mismatches = 0
    total = 0
    for column in columns:
        direct = ofe_model.window_sums(column)
        running = recurrence(column)
        mismatches += int((direct != running).sum())
        total += direct.size
    return mismatches == 0, f"{mismatches} of {total} window sums differ"


def random_columns():
    generator = np.random.default_rng(7)
    columns = []
    for count in (11, 12, 69 * 2, 126 * 2):
        columns.append(generator.integers(-(1 << 23), 1 << 23, size=(8, count), dtype=np.int64))
        columns.append(generator.integers(0, 36 * 510 * 510 + 1, size=(8, count),
                                          dtype=np.int64))
    return columns


def case_columns():
    # column sums of the basic case's first fine rows
    job, (previous, current) = gen_cases.basic()
    fine_prev, _ = ofe_model.stripe_levels(previous, job, 0)
    fine_cur, _ = ofe_model.stripe_levels(current, job, 0)
    pairs = job.stripe_cols + 6
    offsets = np.zeros((job.fine_rows, pairs, 2), dtype=np.int64)
    rows = np.arange(job.fine_rows)
    terms = ofe_model.gradients(fine_prev, fine_cur, rows, 18, pairs, offsets)
    return [ofe_model.column_sums(p) for p in ofe_model.products(*terms).values()]


# solver rounding

def truncating_divide(n, det):
    safe = np.where(det > 0, det, 1)
    return np.sign(n) * np.minimum(32767, 1024 * np.abs(n) // safe)


SOLVER_CASES = [
    # axx, ayy, axy, bx, by, threshold, vx, vy
    (2048, 1, 0, -1, 0, 0, 1, 0),
    (2048, 1, 0, 1, 0, 0, -1, 0),
    (2048, 1, 0, -3, 0, 0, 2, 0),
    (2048, 1, 0, 3, 0, 0, -2, 0),
    (2049, 1, 0, -1, 0, 0, 0, 0),
    (3, 1, 0, -1, 0, 0, 341, 0),
    (3, 1, 0, 1, 0, 0, -341, 0),
    (1, 1, 0, -31, 0, 0, 31744, 0),
    (1, 1, 0, -32, 0, 0, 32767, 0),
    (1, 1, 0, 32, 0, 0, -32767, 0),
    (1, 1, 0, 0, -40, 0, 0, 32767),
    (1, 1, 0, -1000000, 1000000, 0, 32767, -32767),
    (1048576, 1, 0, -1, 0, 16, 0, 0),
    (1048575, 1, 0, -1, 0, 16, -32768, -32768),
    (1, 1, 0, 0, 0, 0, 0, 0),
    (0, 5, 0, 1, 1, 0, -32768, -32768),
    (1, 1, -2, 1, 1, 0, -32768, -32768),
    (1, 1, 0, 1, 1, 1, -32768, -32768),
]

SUM_CASES = [
    # Sxx, Syy, Sxy, Sxt, Syt, threshold, vx, vy
    (768, 256, -1, 0, 256, 0, -512, -1536),
    (257, 257, -257, 0, 0, 0, -32768, -32768),
    (256 * 300, 256 * 200, 256 * 50, -256 * 7, 256 * 3, 0, 28, -22),
]

OFFSET_CASES = [(127, 0), (128, 1), (-128, 0), (-129, -1), (383, 1), (384, 2),
                (-384, -1), (-385, -2), (32767, 2), (-32767, -2)]


def check_solver(divider):
    wrong = []
    for axx, ayy, axy, bx, by, threshold, vx, vy in SOLVER_CASES:
        got = ofe_model.solve_terms(axx, ayy, axy, bx, by, threshold, divider)
        if (int(got[0]), int(got[1])) != (vx, vy):
            wrong.append(f"{(axx, ayy, axy, bx, by, threshold)} gave {int(got[0])},{int(got[1])}")
    for sxx, syy, sxy, sxt, syt, threshold, vx, vy in SUM_CASES:
        sums = {name: np.array([value]) for name, value in
                zip(("xx", "yy", "xy", "xt", "yt"), (sxx, syy, sxy, sxt, syt))}
        got = ofe_model.solve(sums, threshold, divider)
        if (int(got[0][0]), int(got[1][0])) != (vx, vy):
            wrong.append(f"sums {(sxx, syy, sxy, sxt, syt)} gave {int(got[0][0])},{int(got[1][0])}")
    total = len(SOLVER_CASES) + len(SUM_CASES)
    return not wrong, f"{total - len(wrong)} of {total} cases right" + (
        f", first wrong {wrong[0]}" if wrong else "")


def check_encoding(offset):
    wrong = []
    for v, c in OFFSET_CASES:
        got = int(offset(np.array([v]), np.array([True]))[0])
        if got != c:
            wrong.append(f"offset of {v} is {got}")
    if int(offset(np.array([300]), np.array([False]))[0]) != 0:
        wrong.append("invalid vector gives a nonzero offset")
    beat = int(ofe_model.pack_vectors(np.array([[ofe_model.INVALID, -2]]),
                                      np.array([[ofe_model.INVALID, 1]]))[0, 0])
    if beat != 0x0001FFFE80008000:
        wrong.append(f"packed beat {beat:016x}")
    return not wrong, f"{len(OFFSET_CASES) + 2 - len(wrong)} of {len(OFFSET_CASES) + 2} right" + (
        f", first wrong {wrong[0]}" if wrong else "")


def truncating_offset(v, valid):
    return np.where(valid, np.clip(np.trunc(v / 256).astype(np.int64), -2, 2), 0)


# motion sanity

def translation_error(motion, swap):
    job = ofe_model.Job(96, 16, 2, threshold=16)
    previous, current = gen_cases.scene(job.rows, job.width, [gen_cases.Layer(61, motion)], 6,
                                        noise=0)
    if swap:
        previous, current = current, previous
    output = ofe_model.run(previous, current, job)
    (vx, vy, valid), _ = ofe_model.flow_fields(output, job)

    # keep 12 fine pixels clear of every frame edge
    middle = (slice(12, job.fine_rows - 12), slice(12, vx.shape[1] - 12))
    inside = valid[middle]
    error = np.hypot(vx[middle][inside] / 256 - motion[0] / 2,
                     vy[middle][inside] / 256 - motion[1] / 2)
    return inside.mean(), error.mean()


def check_translation(swap):
    details = []
    passed = True
    for motion in ((1, 0), (0, 2), (2, -1), (-2, 1)):
        fraction, error = translation_error(motion, swap)
        details.append(f"{motion}: {fraction:.0%} valid, mean error {error:.3f}")
        passed &= bool(fraction > 0.8 and error < 0.2)
    return passed, "fine pixels, " + "; ".join(details)


# offset sensitivity

def check_sensitivity(case):
    job, (previous, current) = case()
    right = ofe_model.run(previous, current, job)
    details = []
    passed = True
    for name, row in (("q-1", lambda y: max(y // 2 - 1, 0)),
                      ("q-2", lambda y: max(y // 2 - 2, 0))):
        wrong = ofe_model.run(previous, current, job, offset_row=row)
        changed = int((wrong.tdata != right.tdata).sum())
        details.append(f"offsets of row {name} change {changed} of {job.beats} beats")
        passed &= changed > 0
    return passed, "; ".join(details)


def check_column_sensitivity(case):
    # add the offset of the pair to the left to every even output column
    job, (previous, current) = case()
    right = ofe_model.run(previous, current, job)
    wrong = ofe_model.run(previous, current, job, offset_column=lambda u: (u - 1) // 2)
    changed = int((wrong.tdata != right.tdata).sum())
    return changed > 0, f"offsets of the neighbouring pair change {changed} of {job.beats} beats"


def uniform_edge():
    job, _ = gen_cases.motion_edge()
    return job, gen_cases.scene(job.rows, job.width, [gen_cases.Layer(31, (1, 0))], 3)


def check_width_sensitivity(case):
    # wrap every window sum to 29 bits signed, as a datapath one bit short would
    job, (previous, current) = case()
    right = ofe_model.run(previous, current, job)
    exact = ofe_model.solve

    def short_solve(sums, threshold, divider=ofe_model.divide):
        wrapped = {name: ((value + (1 << 28)) & ((1 << 29) - 1)) - (1 << 28)
                   for name, value in sums.items()}
        return exact(wrapped, threshold, divider)

    ofe_model.solve = short_solve
    try:
        wrong = ofe_model.run(previous, current, job)
    finally:
        ofe_model.solve = exact
    changed = int((wrong.tdata != right.tdata).sum())
    return changed > 0, f"29-bit window sums change {changed} of {job.beats} beats"


def uniform_narrow():
    job, _ = gen_cases.narrow()
    return job, gen_cases.scene(job.rows, job.width, [gen_cases.Layer(41, (1, 0))], 4)


# scalar evaluation

class Scalar:
    # evaluates single vectors straight from the formulas, one pixel at a time
    def __init__(self, job, previous, current, stripe):
        self.job = job
        self.frames = (previous, current)
        self.stripe = stripe
        self.offsets = {}
        self.cache = {}

    def full(self, frame, column, row):
        k = self.job.stripe_cols
        source = min(max(4 * k * self.stripe - 48 + column, 0), self.job.width - 1)
        return int(self.frames[frame][row, source])

    def fine(self, frame, column, row):
        key = ("fine", frame, column, row)
        if key not in self.cache:
            self.cache[key] = self.fine_average(frame, column, row)
        return self.cache[key]

    def fine_average(self, frame, column, row):
        return (self.full(frame, 2 * column, 2 * row) + self.full(frame, 2 * column + 1, 2 * row)
                + self.full(frame, 2 * column, 2 * row + 1)
                + self.full(frame, 2 * column + 1, 2 * row + 1) + 2) >> 2

    def coarse(self, frame, column, row):
        return (self.fine(frame, 2 * column, 2 * row) + self.fine(frame, 2 * column + 1, 2 * row)
                + self.fine(frame, 2 * column, 2 * row + 1)
                + self.fine(frame, 2 * column + 1, 2 * row + 1) + 2) >> 2

    def vector(self, coarse_level, row, centre):
        pixel = self.coarse if coarse_level else self.fine
        rows = self.job.coarse_rows if coarse_level else self.job.fine_rows
        sums = dict.fromkeys(("xx", "yy", "xy", "xt", "yt"), 0)
        for u in range(centre - 5, centre + 6):
            if coarse_level:
                dx = dy = 0
            else:
                cx, cy = self.offset(row // 2, u // 2)
                dx, dy = 2 * cx, 2 * cy

            def a(column, v):
                return pixel(0, column, min(max(v, 0), rows - 1))

            def b(column, v):
                return pixel(1, column + dx, min(max(v + dy, 0), rows - 1))

            def m(column, v):
                return a(column, v) + b(column, v)

            column_sum = dict.fromkeys(sums, 0)
            for v in range(row - 5, row + 6):
                ix = m(u + 1, v) - m(u - 1, v)
                iy = m(u, v + 1) - m(u, v - 1)
                it = b(u, v) - a(u, v)
                weight = 6 - abs(v - row)
                for name, value in (("xx", ix * ix), ("yy", iy * iy), ("xy", ix * iy),
                                    ("xt", ix * it), ("yt", iy * it)):
                    column_sum[name] += weight * value
            for name in sums:
                sums[name] += (6 - abs(u - centre)) * column_sum[name]
        return scalar_solve(sums, self.job.threshold)

    def offset(self, row, column):
        if (row, column) not in self.offsets:
            vx, vy = self.vector(True, row, column)
            self.offsets[row, column] = tuple(
                0 if vx == -32768 else min(max((v + 128) >> 8, -2), 2) for v in (vx, vy))
        return self.offsets[row, column]

    def output(self, coarse_level, row, column):
        vx, vy = self.vector(coarse_level, row, column)
        if coarse_level or vx == -32768:
            return vx, vy
        cx, cy = self.offset(row // 2, column // 2)
        return (min(max(vx + 512 * cx, -32767), 32767), min(max(vy + 512 * cy, -32767), 32767))


def scalar_solve(sums, threshold):
    axx, ayy, axy, bx, by = (sums[name] >> 8 for name in ("xx", "yy", "xy", "xt", "yt"))
    det = axx * ayy - axy * axy
    if det <= 0 or det < threshold * 65536:
        return -32768, -32768
    result = []
    for n in (axy * by - ayy * bx, axy * bx - axx * by):
        q = min(32767, (1024 * abs(n) + det // 2) // det)
        result.append(q if n >= 0 else -q)
    return tuple(result)


def check_scalar(name, samples, divider):
    job, (previous, current) = gen_cases.CASES[name]()
    output = ofe_model.run(previous, current, job, divider=divider)
    generator = np.random.default_rng(3)
    k = job.stripe_cols
    compared = 0
    wrong = []
    for stripe, result in enumerate(output.stripes):
        scalar = Scalar(job, previous, current, stripe)
        places = [(True, q, j) for q in range(job.coarse_rows) for j in range(k)]
        places += [(False, y, j) for y in range(job.fine_rows) for j in range(2 * k)]
        if samples:
            chosen = generator.choice(len(places), size=samples, replace=False)
            places = [places[index] for index in chosen]
        for coarse_level, row, index in places:
            if coarse_level:
                model = (result.coarse_vx[row, index], result.coarse_vy[row, index])
                column = 12 + index
            else:
                model = (result.fine_vx[row, index], result.fine_vy[row, index])
                column = 24 + index
            reference = scalar.output(coarse_level, row, column)
            compared += 1
            if (int(model[0]), int(model[1])) != reference:
                wrong.append(f"stripe {stripe} {'coarse' if coarse_level else 'fine'} row {row} "
                             f"column {column}: model {int(model[0])},{int(model[1])} "
                             f"scalar {reference[0]},{reference[1]}")
    return not wrong, f"{compared} vectors, {len(wrong)} differ" + (
        f", first {wrong[0]}" if wrong else "")


# case files

def read_hex(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("//"):
        raise ValueError(f"{path} has no header")
    return [int(line, 16) for line in lines[1:]]


def read_frame(path, job):
    words = np.array(read_hex(path), dtype="<u8")
    return words.view(np.uint8).reshape(job.rows, job.width)


def check_case_files(name, folder=None):
    folder = folder or os.path.join(ROOT, "tests", "cases", name)
    if not os.path.isdir(folder):
        return False, f"{folder} is missing; run model/gen_cases.py {name}"
    job, (previous, current) = gen_cases.CASES[name]()
    config = read_hex(os.path.join(folder, "config.hex"))
    wanted = [job.rows, job.stripe_cols, job.stripes, job.camera, job.threshold, job.beats,
              job.width]
    if config != wanted:
        return False, f"config {config} but the generator gives {wanted}"
    stored_prev = read_frame(os.path.join(folder, "prev.hex"), job)
    stored_cur = read_frame(os.path.join(folder, "cur.hex"), job)
    if not (np.array_equal(stored_prev, previous) and np.array_equal(stored_cur, current)):
        return False, "frames differ from the generator"

    output = ofe_model.run(stored_prev, stored_cur, job)
    expect = read_hex(os.path.join(folder, "expect.hex"))
    model = [int(d) | (int(last) << 64) | (int(user) << 65)
             for d, last, user in zip(output.tdata, output.tlast, output.tuser)]
    differ = sum(a != b for a, b in zip(expect, model)) + abs(len(expect) - len(model))
    return differ == 0, f"{len(expect)} beats, {differ} differ from the model"


def check_corrupted_case(name):
    # copy the case with one tuser bit of one expected beat flipped
    source = os.path.join(ROOT, "tests", "cases", name)
    if not os.path.isdir(source):
        return True, f"{source} is missing"
    with tempfile.TemporaryDirectory() as folder:
        for file_name in ("config.hex", "prev.hex", "cur.hex", "expect.hex"):
            with open(os.path.join(source, file_name)) as handle:
                lines = handle.read().splitlines()
            if file_name == "expect.hex":
                middle = len(lines) // 2
                lines[middle] = f"{int(lines[middle], 16) ^ (1 << 66):020x}"
            with open(os.path.join(folder, file_name), "w") as handle:
                handle.write("\n".join(lines) + "\n")
        return check_case_files(name, folder)


def main():
    start = time.time()
    print("window sums", flush=True)
    expect_pass("recurrence equals the direct sum on random data", check_recurrence,
                ofe_model.window_sums_recurrence, random_columns())
    expect_pass("recurrence equals the direct sum on the basic case", check_recurrence,
                ofe_model.window_sums_recurrence, case_columns())
    expect_fail("recurrence check with column sums one column late", check_recurrence,
                late_recurrence, random_columns())

    print("solver", flush=True)
    expect_pass("solver rounding, saturation and threshold", check_solver, ofe_model.divide)
    expect_fail("solver check with truncating division", check_solver, truncating_divide)
    expect_pass("coarse offsets and vector encoding", check_encoding, ofe_model.coarse_offset)
    expect_fail("offset check with truncating rounding", check_encoding, truncating_offset)

    print("translation", flush=True)
    expect_pass("pure translation gives the true motion", check_translation, False)
    expect_fail("translation check with the frames swapped", check_translation, True)

    print("offset sensitivity", flush=True)
    expect_pass("narrow case needs the right coarse row", check_sensitivity, gen_cases.narrow)
    expect_fail("sensitivity check on a uniform translation", check_sensitivity,
                uniform_narrow)
    expect_pass("motion_edge case needs each column's own offset", check_column_sensitivity,
                gen_cases.motion_edge)
    expect_fail("column check on a uniform translation", check_column_sensitivity, uniform_edge)
    expect_pass("extremes case needs 30-bit window sums", check_width_sensitivity,
                gen_cases.extremes)
    expect_fail("width check on the basic case", check_width_sensitivity, gen_cases.basic)

    print("scalar evaluation", flush=True)
    for name in ("flat", "extremes"):
        expect_pass(f"{name} case, every vector", check_scalar, name, 0, ofe_model.divide)
    for name in ("narrow", "motion_edge", "seams"):
        expect_pass(f"{name} case, sampled vectors", check_scalar, name, 60, ofe_model.divide)
    expect_fail("scalar check against a truncating model", check_scalar, "basic", 60,
                truncating_divide)

    print("case files", flush=True)
    names = ["basic", "flat", "extremes", "narrow", "motion_edge", "seams"]
    if "--all" in sys.argv[1:]:
        names.append("workload")
    for name in names:
        expect_pass(f"tests/cases/{name} matches the model", check_case_files, name)
    expect_fail("case file check with a changed expected beat", check_corrupted_case, "flat")

    print(f"{len(failures)} failures, {time.time() - start:.1f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
