#!/usr/bin/env python3
# ===========================================================================
# reset_gain.py : tracker gain at the reset configuration
# ===========================================================================

import argparse
import importlib.util
import os

COUNTS = (1, 2, 16, 64, 256)


def load_model(folder, name):
    spec = importlib.util.spec_from_file_location(name, os.path.join(folder, "fdc_model.py"))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


# Blocks from a core reset and a synchronization, with the block scalars,
# pilot countdown and state substitution taken in the model's own order.
# The gain depends on no sample, so one branch and bin stands for all.
def reset_gains(fdc, counts):
    config = fdc.RESET_CONFIG
    c_prev, q_prev = 32768, 0
    countdown = 2
    h, p = (0, 0), None
    z = (400, -300)
    updates = 0
    gains = {}
    while updates < max(counts):
        c, q_sum, c2, qf = fdc.block_scalars(c_prev, q_prev, config.a, config.q)
        if countdown:
            countdown -= 1
            c_prev, q_prev = c, q_sum
            continue
        countdown = config.period - 1
        h_pred, p_pred = fdc.predict(h, config.p0 if p is None else p, c, c2, qf)
        h, p, gain = fdc.update(h_pred, p_pred, z, config.r)
        updates += 1
        if updates in counts:
            gains[updates] = gain
        c_prev, q_prev = 32768, 0
    return config, gains


def main():
    parser = argparse.ArgumentParser(description="tracker gain at the reset configuration")
    parser.add_argument("--released", required=True, help="folder of the released model")
    parser.add_argument("--stepping", required=True, help="folder of the patched model")
    arguments = parser.parse_args()

    results = []
    for label, folder in (("1.1", arguments.released), ("1.2", arguments.stepping)):
        fdc = load_model(folder, f"fdc_model_{label.replace('.', '_')}")
        results.append((label, fdc, *reset_gains(fdc, COUNTS)))

    for label, fdc, config, _ in results:
        print(f"release {label}: period {config.period}, a {config.a:#06x}, q {config.q:#05x} "
              f"({fdc.fp_value(config.q):g}), r {config.r:#05x}, P0 {config.p0:#05x}")
    print()
    print(f"{'Pilot blocks':>12}  {'K, release 1.1':>22}  {'K, release 1.2':>22}")
    for count in COUNTS:
        cells = []
        for _, fdc, _, gains in results:
            gain = gains[count]
            cells.append(f"{gain:#05x} = {fdc.fp_value(gain):.6f}")
        print(f"{count:>12}  {cells[0]:>22}  {cells[1]:>22}")


if __name__ == "__main__":
    main()
