"""Flat timing against the tile's views"""

import argparse

import results

LIMIT_PS = 10.0

# Checks judged at each corner: setup at the slow and typical corners, hold
# at the slow and fast ones
JUDGED = {"ss": ("setup", "hold"), "tt": ("setup",), "ff": ("hold",)}


def describe(checks):
    path = results.worst(checks)
    return f"{path['startpoint']} -> {path['endpoint']} ({path['slack'] * results.PS:.1f} ps)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build_dir")
    arguments = parser.parse_args()
    failures = []
    figures = []

    def body():
        rows = []
        for corner, judged in JUDGED.items():
            views = results.read_summary(arguments.build_dir, "views", "func", corner)
            flat = results.read_summary(arguments.build_dir, "flat", "func", corner)
            if views["reference"] != flat["reference"]:
                raise results.CheckError(f"{corner}: the sessions took different reference registers")
            for role in ("top_netlist", "top_spef"):
                if views["inputs"].get(role) != flat["inputs"].get(role):
                    raise results.CheckError(f"{corner}: the sessions read different {role} files: "
                                             f"{views['inputs'].get(role)} against {flat['inputs'].get(role)}")
            print(f"flat_vs_views: {corner} views read {results.inputs_line(views)}")
            print(f"flat_vs_views: {corner} flat read {results.inputs_line(flat)}")
            for check, delay in (("setup", "max"), ("hold", "min")):
                view_slack = views[f"{check}_wns_ps"]
                flat_slack = flat[f"{check}_wns_ps"]
                difference = view_slack - flat_slack
                judged_here = check in judged
                rows.append((corner, check, view_slack, flat_slack, difference, judged_here))
                for view in ("views", "flat"):
                    print(f"flat_vs_views: {corner} {check} {view} worst "
                          f"{describe(results.read_checks(arguments.build_dir, view, 'func', corner, f'worst_{delay}'))}")
                    print(f"flat_vs_views: {corner} {check} {view} worst through a tile port "
                          f"{describe(results.read_checks(arguments.build_dir, view, 'func', corner, f'ports_{delay}'))}")
                view_ports = results.worst(results.read_checks(arguments.build_dir, "views", "func", corner,
                                                               f"ports_{delay}"))["slack"] * results.PS
                flat_ports = results.worst(results.read_checks(arguments.build_dir, "flat", "func", corner,
                                                               f"ports_{delay}"))["slack"] * results.PS
                rows.append((corner, f"{check}@ports", view_ports, flat_ports, view_ports - flat_ports, judged_here))
                if judged_here:
                    figures.append(f"{corner} {check} {view_slack:.1f}/{flat_slack:.1f}")
                    for what, first, second in (("", view_slack, flat_slack), (" through tile ports", view_ports, flat_ports)):
                        if abs(first - second) > LIMIT_PS:
                            failures.append(f"{corner} {check}{what}: views {first:.1f} ps, flat {second:.1f} ps, "
                                            f"{first - second:+.1f} ps apart, over {LIMIT_PS:.0f} ps")
        print(f"flat_vs_views: {'corner':6} {'check':12} {'views_ps':>9} {'flat_ps':>9} {'diff_ps':>8} judged")
        for corner, check, view_slack, flat_slack, difference, judged_here in rows:
            print(f"flat_vs_views: {corner:6} {check:12} {view_slack:9.1f} {flat_slack:9.1f} {difference:+8.1f} "
                  f"{'yes' if judged_here else 'no'}")

    results.run("flat_vs_views", body)
    results.finish("flat_vs_views", failures, "worst slack views/flat in ps: " + ", ".join(figures)
                   + f" (limit {LIMIT_PS:.0f} ps)")


if __name__ == "__main__":
    main()
