#!/usr/bin/env python3
"""Best-to-second metric ratios of the FFT unit for noise and for donors, against the storage rule."""

import argparse
import os
import sys

sys.dont_write_bytecode = True
os.environ.setdefault("OMP_NUM_THREADS", "2")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "2")

import numpy as np  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import donor as dn  # noqa: E402
import receiver as rx  # noqa: E402
import ssb_fixed as fx  # noqa: E402

NID1 = 123
NID2 = 1
HALF_SAMPLES = 1296
SPACING = 16
OFFSETS = 3
CENTRE_OFFSET = 1
NOISE_RMS = (1.5, 24.0, 80.0)
SNR_DB = (-9, -6, -3, 0, 3, 10, 20)
RATIO_SHIFTS = (0, 1, 2)


def donor_window(snr_db, seed):
    """The capture window of one SSB, case C, two-tap channel, 7.68 Msps, as the beam sequencer would place it."""
    donor = dn.Donor(nid1=NID1, nid2=NID2, pattern=2, lmax=4, beams=[dn.Beam(0)],
                     frame_cycles=2 * HALF_SAMPLES * SPACING, frame_offset=-2000, half_frames="first", two_tap=True,
                     snr_db=snr_db, seed=seed)
    spacings = np.full(2 * HALF_SAMPLES, SPACING)
    spacings[0] = rx.TIMELINE_FIRST_SPACING
    iq, truth, _ = dn.generate(donor, spacings)
    ssb = next(entry for entry in truth if entry["peak_sample"] > 200)
    first = ssb["peak_sample"] - rx.CAPTURE_LEAD
    return iq[first:first + rx.CAPTURE_SAMPLES], ssb["i_bar"]


def noise_window(rms, rng):
    """Gaussian noise at rms LSB per component, rounded and clipped to 8 bits like the DFE's samples."""
    return np.clip(np.round(rng.normal(size=(rx.CAPTURE_SAMPLES, 4, 2)) * rms), -128, 127).astype(np.int64)


def ratios(result):
    return result["sss_best"] / max(result["sss_second"], 1), result["dmrs_best"] / max(result["dmrs_second"], 1)


def summary(label, results, correct=None):
    sss, dmrs = np.array([ratios(result) for result in results]).T
    line = (f"{label:13s} SSS {sss.min():4.2f} to {sss.max():4.2f} median {np.median(sss):4.2f} | DMRS "
            f"{dmrs.min():4.2f} to {dmrs.max():4.2f} median {np.median(dmrs):4.2f} | stored")
    for shift in RATIO_SHIFTS:
        stored = np.mean([fx.meets_storage_rule(result, shift) for result in results])
        line += f" K={1 << shift} {100 * stored:5.1f} %"
    if correct is not None:
        line += f" | decoded {correct}/{len(results)}"
    print(line, flush=True)


def main():
    parser = argparse.ArgumentParser(description="Metric ratios of noise and donor windows against the storage rule.")
    parser.add_argument("--noise-windows", type=int, default=700, help="noise windows per level")
    parser.add_argument("--windows", type=int, default=400, help="donor windows per SNR")
    args = parser.parse_args()

    print(f"{args.noise_windows} noise windows per level, {args.windows} donor windows per SNR, "
          f"reset K = {1 << fx.STORE_RATIO_RESET}")
    rng = np.random.default_rng(1)
    for rms in NOISE_RMS:
        results = [fx.process_window(noise_window(rms, rng), k % 3, CENTRE_OFFSET, False, OFFSETS, False)
                   for k in range(args.noise_windows)]
        summary(f"noise {rms:g} LSB", results)

    for snr_db in SNR_DB:
        results = []
        correct = 0
        for k in range(args.windows):
            window, i_bar = donor_window(snr_db, 1000 + k)
            result = fx.process_window(window, NID2, CENTRE_OFFSET, False, OFFSETS, False)
            results.append(result)
            correct += (result["nid1"], result["i_bar"]) == (NID1, i_bar)
        summary(f"donor {snr_db:+d} dB", results, correct)
    return 0


if __name__ == "__main__":
    sys.exit(main())
