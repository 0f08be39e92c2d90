"""Flat hold across the tile boundaries"""

import argparse
import fnmatch

import results

# Boundary pins that carry no timed path in the functional mode, by design
UNTIMED = {
    "u_stripe0/w_cond*": "tied low at the top, since stripe 0 receives no condition bits",
    "u_stripe[1-7]/w_cfg_target?7?": "tied low at the top, since the target mask shifts one bit a tile",
    "u_stripe7/e_cfg_*": "the last tile's configuration outputs have no load",
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build_dir")
    parser.add_argument("--corner", default="ff")
    arguments = parser.parse_args()
    failures = []
    worst = {}

    def body():
        for mode in ("func", "shift"):
            summary = results.read_summary(arguments.build_dir, "flat", mode, arguments.corner)
            print(f"boundary_hold: {mode} read {results.inputs_line(summary)}")
            results.read_boundaries(arguments.build_dir, mode, arguments.corner)
            for index, (launcher, receiver) in enumerate(results.BOUNDARIES):
                checks = results.read_checks(arguments.build_dir, "flat", mode, arguments.corner, f"boundary{index}_min")
                path = results.worst(checks)
                slack = path["slack"] * results.PS
                negative = sum(1 for check in checks if check["slack"] < 0)
                worst[(mode, index)] = slack
                cover = results.read_checks(arguments.build_dir, "flat", mode, arguments.corner,
                                            f"boundary{index}_min_cover")
                pins, unreached = results.boundary_coverage(arguments.build_dir, "flat", mode, arguments.corner,
                                                            index, cover)
                explained = {}
                for pin in unreached:
                    reason = next((why for pattern, why in UNTIMED.items() if fnmatch.fnmatchcase(pin, pattern)), None)
                    if mode == "func" and reason:
                        explained.setdefault(reason, []).append(pin)
                    else:
                        failures.append(f"{mode} boundary {index}: no hold path through {pin}")
                print(f"boundary_hold: {mode} boundary {index}: {len(pins) - len(unreached)} of {len(pins)} pins timed")
                for reason, names in explained.items():
                    print(f"boundary_hold: {mode} boundary {index}: {len(names)} pins untimed, {reason} "
                          f"({names[0]} to {names[-1]})")
                print(f"boundary_hold: {mode} boundary {index} {launcher} -> {receiver}: {len(checks)} endpoints, "
                      f"worst {slack:.1f} ps at {path['endpoint']} from {path['startpoint']}, {negative} negative")
                if negative:
                    failures.append(f"{mode} boundary {index} ({launcher} -> {receiver}): {negative} endpoints "
                                    f"below zero, worst {slack:.1f} ps")

                # Every path must cross from the launching side to the receiving
                # side, straight or through top cells such as the turn's repeaters
                crossings = [(check, results.between(check, launcher, receiver)) for check in checks]
                strays = [check for check, cells in crossings if cells is None]
                if strays:
                    failures.append(f"{mode} boundary {index}: {len(strays)} paths do not cross from {launcher} "
                                    f"to {receiver}, such as {strays[0]['startpoint']} -> {strays[0]['endpoint']}")
                through = [cells for _check, cells in crossings if cells]
                if through:
                    cell_names = sorted({cell for cells in through for cell in cells})
                    print(f"boundary_hold: {mode} boundary {index}: {len(through)} of {len(checks)} paths pass "
                          f"top cells between the tiles, at most {max(len(cells) for cells in through)} on one path, "
                          f"{len(cell_names)} in all ({cell_names[0]} to {cell_names[-1]})")
        print(f"boundary_hold: {'boundary':10} {'launch':10} {'receive':10} {'func_ps':>8} {'shift_ps':>8}")
        for index, (launcher, receiver) in enumerate(results.BOUNDARIES):
            print(f"boundary_hold: {index:<10} {launcher:10} {receiver:10} "
                  f"{worst[('func', index)]:8.1f} {worst[('shift', index)]:8.1f}")

    results.run("boundary_hold", body)
    results.finish("boundary_hold", failures,
                   f"worst hold at {arguments.corner} over nine boundaries: func {min(v for (m, _), v in worst.items() if m == 'func'):.1f} ps, "
                   f"shift {min(v for (m, _), v in worst.items() if m == 'shift'):.1f} ps")


if __name__ == "__main__":
    main()
