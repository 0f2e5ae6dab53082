#!/usr/bin/env python3
"""Soundings for the front-end unit bench: feedback beats, and the stack, stream exponents and
status that the model's ingest and reconstructor give for them."""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import report  # noqa: E402
from report import Report, Sizes  # noqa: E402
from txbf_model import Block  # noqa: E402

NO_ABORT = 0xFFFFFFFF


def random_report(rng, station, nc, sounding, groups):
    angles = [[([rng.randrange(512) for _ in range(8 - i)], [rng.randrange(128) for _ in range(8 - i)])
               for i in range(1, nc + 1)] for _ in range(groups)]
    return Report(station, nc, sounding,
                  [rng.randint(-128, 127) for _ in range(nc)], angles,
                  [[rng.randint(-8, 7) for _ in range(nc)] for _ in range(groups)])


def beats(reports):
    return [beat for item in reports for beat in report.encode(item)]


class Sounding:
    def __init__(self, name, ncs, groups, sounding, fb, abort_after=NO_ABORT):
        self.name = name
        self.sizes = Sizes.encode(ncs, groups) if ncs else 0
        self.ncs = ncs
        self.groups = groups
        self.sounding = sounding
        self.fb = fb
        self.abort_after = abort_after

    def write(self, folder, sizes=None):
        if sizes is not None:
            self.sizes = sizes
        block = Block(self.sizes, 0, (self.sounding << 8) | 1)
        complete = block.ingest(self.fb) if self.abort_after == NO_ABORT else False
        error = block.result.error if self.abort_after == NO_ABORT else 0
        saturation = block.result.saturation if self.abort_after == NO_ABORT else 0
        streams = Sizes(self.sizes).streams if complete else 0
        words = []
        for bank in range(streams):
            for address in range(2 * Sizes(self.sizes).groups):
                words.append(f"{(bank << 136) | (address << 128) | block.stack.banks[bank][address]:035x}")
        folder.mkdir(parents=True, exist_ok=True)
        cfg = [self.sizes, 0, (self.sounding << 8) | 1, len(self.fb), len(words), error,
               int(complete) | (int(saturation) << 1), self.abort_after]
        (folder / "cfg.hex").write_text("".join(f"{word:08x}\n" for word in cfg))
        (folder / "fb.hex").write_text("".join(f"{(int(last) << 64) | data:017x}\n" for data, last in self.fb))
        (folder / "stack.hex").write_text("".join(line + "\n" for line in words) or "0\n")
        (folder / "exp.hex").write_text("".join(f"{e & 0x1F:02x}\n" for e in block.stream_exponents))
        return complete, error


def soundings(rng):
    cases = []
    number = 10

    def next_number():
        nonlocal number
        number += 1
        return number

    def good(ncs, groups, order=None):
        sounding = next_number()
        reports = [random_report(rng, s, nc, sounding, groups) for s, nc in enumerate(ncs)]
        if order:
            reports = [reports[s] for s in order]
        return Sounding(f"good_{'_'.join(map(str, ncs))}_g{groups}", ncs, groups, sounding, beats(reports))

    cases.append(good([4, 4], 128))

    # one group: the next report's mantissas are ready before this report's pass ends
    cases.append(good([4, 4], 1))
    cases.append(good([2, 1, 1, 3], 1, order=[3, 0, 2, 1]))

    # reverse order with another sounding's report in between
    sounding = next_number()
    reports = [random_report(rng, s, nc, sounding, 20) for s, nc in enumerate([1, 3, 2])]
    stale = random_report(rng, 1, 3, sounding - 5, 20)
    fb = beats([reports[2]]) + beats([stale]) + beats([reports[1], reports[0]])
    cases.append(Sounding("reverse_stale", [1, 3, 2], 20, sounding, fb))

    def small():
        return good([2, 1, 3], 3, order=[1, 2, 0])

    # header errors, each followed by a good sounding
    sounding = next_number()
    fb = beats([random_report(rng, 0, 2, sounding, 3), random_report(rng, 3, 1, sounding, 3)])
    cases.append(Sounding("station_range", [2, 1, 1], 3, sounding, fb))
    cases.append(small())

    sounding = next_number()
    first = random_report(rng, 1, 1, sounding, 3)
    fb = beats([first, first, random_report(rng, 0, 2, sounding, 3)])
    cases.append(Sounding("repeated", [2, 1], 3, sounding, fb))
    cases.append(small())

    sounding = next_number()
    fb = beats([random_report(rng, 0, 3, sounding, 3), random_report(rng, 1, 2, sounding, 3)])
    cases.append(Sounding("nc_mismatch", [2, 2], 3, sounding, fb))
    cases.append(small())

    # length errors: early fb_tlast, late fb_tlast, fb_tlast on the header
    sounding = next_number()
    body = beats([random_report(rng, 1, 2, sounding, 4)])
    body = body[:-2] + [(body[-2][0], True)]
    fb = beats([random_report(rng, 0, 1, sounding, 4)]) + body + beats([random_report(rng, 1, 2, sounding, 4)])
    cases.append(Sounding("early_last", [1, 2], 4, sounding, fb))
    cases.append(small())

    sounding = next_number()
    body = beats([random_report(rng, 0, 3, sounding, 4)])
    body = body[:-1] + [(body[-1][0], False), (0x1234, False), (0x5678, True)]
    fb = body + beats([random_report(rng, 1, 1, sounding, 4)])
    cases.append(Sounding("late_last", [3, 1], 4, sounding, fb))
    cases.append(small())

    sounding = next_number()
    fb = [(report.header_word(0, 1, sounding), True)] + beats([random_report(rng, 0, 1, sounding, 2)])
    cases.append(Sounding("header_last", [1], 2, sounding, fb))
    cases.append(small())

    # abort while reports arrive
    aborted = good([4, 2], 30)
    aborted.name = "abort"
    aborted.abort_after = len(aborted.fb) // 2
    cases.append(aborted)
    cases.append(good([1], 1))
    cases.append(good([1, 1, 1, 1, 1, 1, 1, 1], 2, order=[7, 6, 5, 4, 3, 2, 1, 0]))
    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    cases = soundings(rng)
    for n, case in enumerate(cases):
        complete, error = case.write(arguments.out / f"case{n}")
        print(f"case{n} {case.name}: complete {int(complete)} error {error}")
    (arguments.out / "cases.hex").write_text(f"{len(cases):08x}\n")


if __name__ == "__main__":
    main()
