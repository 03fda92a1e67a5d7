#!/usr/bin/env python3
"""Worst band and slowest frame of each content class over many images, from the model."""

import argparse
import multiprocessing
import os
import pathlib
import random
import re
import subprocess
import sys
import time

import gen_classes

ROOT = pathlib.Path(__file__).resolve().parent.parent
BANDS = 6
MAX_JOBS = 4
NOISE_CLASSES = [f"noise_{colours}" for colours in range(2, 17)]

# Lines of the model's report. Every line must match one of these, so that a changed report stops
# the sweep instead of dropping figures.
LINES = {
    "image": r"image \S+ width (\d+) height (\d+) ways \d",
    "lead_bits": r"lead_bits \d+",
    "header_bits": r"header_bits \d+",
    "code": r"code (green|red|blue|alpha|distance) (single symbol \d+|normal symbols \d+ longest \d+)",
    "band": r"band \d rows \d+ priming \d+ pixels \d+ start \d+ size \d+ pass1 \d+/\d+/\d+ pass2 \d+/\d+/\d+ "
            r"\(literal/cache/copy\)",
    "coded_bits": r"coded_bits (\d+)",
    "words": r"words \d+",
    "agree": r"(pass_counts_agree|packed_sizes_agree) (yes|NO)",
    "cycles_band": r"cycles band (\d) pixels (\d+) bucket_stalls (\d+) history_stalls (\d+) starved \d+ finished \d+ "
                   r"lost_per_pixel \S+ bucket_per_pixel \S+ history_per_pixel \S+",
    "engine_mode": r"cycles mode engine_bench schedule (\S+) history (exact|off) pixels (\d+)",
    "stream_mode": r"cycles buffer_beats \d+ history (exact|off) stream_pixels (\d+) first_beat (\d+) last_beat (\d+) "
                   r"pass_end \d+ blocked \d+ schedule (\S+)",
    "worst_band": r"worst_band (\d) lost_per_pixel (\S+)",
    "pixels_per_cycle": r"pixels_per_cycle (\S+)",
    "encode_cycles": r"encode_cycles \d+ \(two passes plus \d+ codes cycles\)",
    "encode_us": r"encode_us \S+",
}
PATTERNS = {key: re.compile(f"^{text}$") for key, text in LINES.items()}


class ModelError(Exception):
    pass


def makers():
    table = dict(gen_classes.class_makers())
    for label in NOISE_CLASSES:
        colours = int(label.split("_")[1])
        table.setdefault(label, lambda w, h, rng, n=colours: gen_classes.colour_noise(w, h, rng, n))
    return table


def class_names(groups):
    listed = [label for label, _ in gen_classes.class_makers()]
    known = makers()
    names = []
    for group in groups:
        if group == "noise":
            names += NOISE_CLASSES
        elif group == "listed":
            names += listed
        elif group == "other":
            names += [label for label in listed if label not in NOISE_CLASSES]
        elif group == "short":
            names += gen_classes.SHORT_CLASSES
        elif group in known:
            names.append(group)
        else:
            raise SystemExit(f"unknown class or group {group}")
    return list(dict.fromkeys(names))


def image_rng(label, width, height, seed):
    # Seed "case" is the image that tests/gen_classes.py writes for the class at this size
    if seed == "case":
        return random.Random(f"class_{label}_w{width}_h{height}")
    return random.Random(f"sweep_{label}_w{width}_h{height}_{seed}")


def parse_report(text, command):
    found = {}
    bands = []
    for line in text.splitlines():
        for key, pattern in PATTERNS.items():
            match = pattern.match(line)
            if match:
                break
        else:
            raise ModelError(f"{command}: unparsed line: {line}")
        if key == "cycles_band":
            bands.append(tuple(int(value) for value in match.groups()))
        elif key == "agree":
            if match.group(2) != "yes":
                raise ModelError(f"{command}: {line}")
            found[match.group(1)] = True
        else:
            found[key] = match.groups()
    if [band[0] for band in bands] != list(range(BANDS)):
        raise ModelError(f"{command}: {len(bands)} cycle band lines")
    for key in ("image", "coded_bits", "worst_band", "pass_counts_agree", "packed_sizes_agree"):
        if key not in found:
            raise ModelError(f"{command}: no {key} line")
    return found, bands


def run_model(model, image, schedule, engine_bench):
    command = [str(model), str(image), "--schedule", schedule] + (["--engine-bench"] if engine_bench else [])
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    if result.returncode != 0:
        raise ModelError(f"{' '.join(command)}: exit {result.returncode}: {result.stderr.strip()}")
    found, bands = parse_report(result.stdout, " ".join(command))
    mode = "engine_mode" if engine_bench else "stream_mode"
    if mode not in found:
        raise ModelError(f"{' '.join(command)}: no {mode} line")
    name, history = (found[mode][0], found[mode][1]) if engine_bench else (found[mode][4], found[mode][0])
    if name != schedule or history != "exact":
        raise ModelError(f"{' '.join(command)}: ran schedule {name}, history {history}")
    return found, bands


def measure(task):
    model, scratch, schedule, width, height, label, seed = task
    canvas = makers()[label](width, height, image_rng(label, width, height, seed))
    image = scratch / f"image_{os.getpid()}.hex"
    gen_classes.write_image(image, canvas)

    # Each band alone at full rate, as the engine bench runs it
    found, bands = run_model(model, image, schedule, True)
    rates = [(bucket + history) / pixels for _, pixels, bucket, history in bands]
    worst = max(range(BANDS), key=lambda band: (rates[band], -band))
    if abs(rates[worst] - float(found["worst_band"][1])) > 1e-5:
        raise ModelError(f"{label} seed {seed}: worst band {rates[worst]:.6f}, model says {found['worst_band'][1]}")
    _, pixels, bucket, history = bands[worst]

    # Six engines on the shared stream, as the top bench runs a frame
    found, _ = run_model(model, image, schedule, False)
    _, stream_pixels, first, last, _ = found["stream_mode"]
    span = int(last) - int(first)
    frame = int(stream_pixels) / (span + 1)
    if abs(frame - float(found["pixels_per_cycle"][0])) > 1e-4 * frame:
        raise ModelError(f"{label} seed {seed}: {frame:.6f} pixels a cycle, model says {found['pixels_per_cycle'][0]}")

    return {
        "class": label, "seed": seed, "band": worst, "lost": rates[worst], "bucket": bucket / pixels,
        "history": history / pixels, "frame": frame, "pixels": int(stream_pixels), "span": span,
        "bits": int(found["coded_bits"][0]) / (width * height),
    }


def table(rows):
    widths = [max(len(row[k]) for row in rows) for k in range(len(rows[0]))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(c.ljust(w) for c, w in zip(rows[0], widths)).rstrip(), rule]
    lines += ["  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows[1:]]
    return lines + [rule]


def summarize(results, labels, args, count):
    lost_budget, pixels_budget = gen_classes.LOST_BUDGET, gen_classes.PIXELS_BUDGET
    header = ["class", "images", "worst band", "band", "bucket", "history", "seed", "over 0.40", "slowest frame",
              "seed", "window low", "under 4.0", "case band", "case frame", "bits a pixel"]
    rows = [header]
    for label in labels:
        own = [result for result in results if result["class"] == label]
        case = next(result for result in own if result["seed"] == "case")
        band = max(own, key=lambda result: result["lost"])
        frame = min(own, key=lambda result: result["frame"])
        # Lowest pixels a cycle that the top bench's span window (2 cycles above the model) lets pass
        window_low = frame["pixels"] / (frame["span"] + 3)
        rows.append([
            label, f"{len(own)}", f"{band['lost']:.4f}", f"{band['band']}", f"{band['bucket']:.4f}",
            f"{band['history']:.4f}", f"{band['seed']}", f"{sum(r['lost'] > lost_budget for r in own)}",
            f"{frame['frame']:.3f}", f"{frame['seed']}", f"{window_low:.3f}",
            f"{sum(r['frame'] < pixels_budget for r in own)}", f"{case['lost']:.4f}", f"{case['frame']:.3f}",
            f"{max(r['bits'] for r in own):.2f}",
        ])
    lines = [f"schedule {args.schedule}, {args.width} x {args.height}, {count} seeds a class plus the class case"]
    lines += table(rows)
    lines += [
        "worst band: lost cycles a pixel of pass one, each band alone (--engine-bench)",
        "slowest frame: pixels a cycle of pass one in the six-engine stream estimate",
        "the model's pass two repeats pass one's decisions and stalls, so its figures equal pass one's",
    ]
    worst_band = max(results, key=lambda result: result["lost"])
    slowest = min(results, key=lambda result: result["frame"])
    lines.append(f"worst band over all classes {worst_band['lost']:.4f} ({worst_band['class']} seed {worst_band['seed']})")
    lines.append(f"slowest frame over all classes {slowest['frame']:.3f} ({slowest['class']} seed {slowest['seed']})")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", type=pathlib.Path, required=True, help="model binary")
    parser.add_argument("--schedule", default="1.1", help="model schedule: 1.1, 1.2 or items joined by '+'")
    parser.add_argument("--size", default="1016x24", help="frame size WxH")
    parser.add_argument("--classes", nargs="+", default=["noise"],
                        help="class names, or groups: noise (2 to 16 colours), listed, other (listed but noise), short")
    parser.add_argument("--count", type=int, default=100, help="random images a class")
    parser.add_argument("--first-seed", type=int, default=0)
    parser.add_argument("--jobs", type=int, default=MAX_JOBS, help=f"model processes, at most {MAX_JOBS}")
    parser.add_argument("--scratch", type=pathlib.Path, default=ROOT / "build" / "class_sweep")
    parser.add_argument("--out", type=pathlib.Path, help="also write the summary here")
    parser.add_argument("--write", nargs=3, metavar=("CLASS", "SEED", "PATH"),
                        help="write one image of the sweep and run nothing")
    args = parser.parse_args()

    match = re.fullmatch(r"(\d+)x(\d+)", args.size)
    if not match:
        raise SystemExit(f"--size is WxH, not {args.size}")
    args.width, args.height = int(match.group(1)), int(match.group(2))

    if args.write:
        label, seed, path = args.write
        seed = seed if seed == "case" else int(seed)
        gen_classes.write_image(pathlib.Path(path), makers()[label](args.width, args.height,
                                                                    image_rng(label, args.width, args.height, seed)))
        return 0

    if not 1 <= args.jobs <= MAX_JOBS:
        raise SystemExit(f"--jobs is 1 to {MAX_JOBS}")
    if args.count < 1:
        raise SystemExit("--count is at least 1")
    model = args.model.resolve()
    if not (model.is_file() and os.access(model, os.X_OK)):
        print(f"class_sweep: no model binary at {model}", file=sys.stderr)
        return 1
    labels = class_names(args.classes)
    args.scratch.mkdir(parents=True, exist_ok=True)
    scratch = args.scratch.resolve()

    seeds = ["case"] + list(range(args.first_seed, args.first_seed + args.count))
    tasks = [(model, scratch, args.schedule, args.width, args.height, label, seed) for label in labels for seed in seeds]
    print(f"{len(tasks)} images, {len(labels)} classes, {args.jobs} processes", flush=True)

    start = time.time()
    results = []
    pool = multiprocessing.Pool(args.jobs)
    try:
        for result in pool.imap_unordered(measure, tasks, chunksize=4):
            results.append(result)
            if len(results) % 500 == 0:
                print(f"{len(results)} of {len(tasks)} after {time.time() - start:.0f} s", flush=True)
    except (ModelError, subprocess.TimeoutExpired) as error:
        pool.terminate()
        print(f"class_sweep: {error}", file=sys.stderr)
        return 1
    finally:
        pool.close()
        pool.join()
        for path in scratch.glob("image_*.hex"):
            path.unlink()

    lines = summarize(results, labels, args, args.count)
    times = os.times()
    lines.append(f"{len(results)} images in {time.time() - start:.0f} s, "
                 f"{times.children_user + times.children_system:.0f} s of CPU in the model and workers")
    print("\n".join(lines))
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
