"""Flat timing against the tile's views"""

import argparse

import results

LIMIT_PS = 10.0


# The path reports give four significant digits, so one slack can differ
# from the summary's by half a unit of the last
def same(first, second):
    return abs(first - second) <= 0.0005 * max(abs(first), abs(second)) + 0.01


MODES = ("func", "shift")
CORNERS = ("ss", "tt", "ff")
CHECKS = (("setup", "max"), ("hold", "min"))


def tile_ports(check):
    """Tile ports on a path, as leaf pins of a view or hierarchical pins of the flat netlist."""
    found = []
    for point in check["source_path"]:
        for pin in [point["pin"]] + (point.get("hier_pins") or []):
            head, _, rest = pin.partition("/")
            if head in results.TILES and rest and "/" not in rest and pin not in found:
                found.append(pin)
    return found


def in_set(check):
    """The views time a path that ends outside every tile or crosses a tile port."""
    return results.owner(check["endpoint"]) == "top" or bool(tile_ports(check))


def slack_ps(check):
    return check["slack"] * results.PS


def describe(check):
    return f"{check['startpoint']} -> {check['endpoint']} ({slack_ps(check):.1f} ps)"


def set_worst(build_dir, view, mode, corner, delay):
    """Worst path to an endpoint outside the tiles or through a tile port."""
    checks = []
    for name in (f"outside_{delay}", f"ports_{delay}"):
        for check in results.read_checks(build_dir, view, mode, corner, name):
            if not in_set(check):
                raise results.CheckError(f"{view} {mode} {corner} {name} holds a path outside the set: "
                                         f"{describe(check)}")
            checks.append(check)
    return results.worst(checks)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build_dir")
    arguments = parser.parse_args()
    build_dir = arguments.build_dir
    failures = []
    rows = []

    def body():
        for mode in MODES:
            for corner in CORNERS:
                label = f"{mode} {corner}"
                views = results.read_summary(build_dir, "views", mode, corner)
                flat = results.read_summary(build_dir, "flat", mode, corner)

                # Same reference, top and tile ports in both sessions
                if views["reference"] != flat["reference"]:
                    raise results.CheckError(f"{label}: the sessions took different reference registers")
                for role in ("top_netlist", "top_spef"):
                    if views["inputs"].get(role) != flat["inputs"].get(role):
                        raise results.CheckError(f"{label}: the sessions read different {role} files: "
                                                 f"{views['inputs'].get(role)} against {flat['inputs'].get(role)}")
                for summary in (views, flat):
                    if "tile_ports" not in summary:
                        raise results.CheckError(f"{label}: a {summary['view']} summary has no tile_ports")
                if views["tile_ports"] != flat["tile_ports"]:
                    raise results.CheckError(f"{label}: {views['tile_ports']} tile ports on the views, "
                                             f"{flat['tile_ports']} flat")
                print(f"flat_vs_views: {label} views read {results.inputs_line(views)}")
                print(f"flat_vs_views: {label} flat read {results.inputs_line(flat)}")

                for check_name, delay in CHECKS:
                    row = f"{label} {check_name}"

                    # Every path of the views lies in the set
                    view_slack = views[f"{check_name}_wns_ps"]
                    view_path = set_worst(build_dir, "views", mode, corner, delay)
                    if not same(slack_ps(view_path), view_slack):
                        raise results.CheckError(f"{row}: the views' worst slack {view_slack:.1f} ps is not "
                                                 f"that of the paths in the set, {describe(view_path)}")

                    # Flat worst over the set, against the whole design
                    flat_path = set_worst(build_dir, "flat", mode, corner, delay)
                    flat_slack = slack_ps(flat_path)
                    whole = results.worst(results.read_checks(build_dir, "flat", mode, corner, f"worst_{delay}"))
                    if not same(slack_ps(whole), flat[f"{check_name}_wns_ps"]):
                        raise results.CheckError(f"{row}: the flat worst path {describe(whole)} is not the "
                                                 f"session's worst slack {flat[f'{check_name}_wns_ps']:.1f} ps")
                    if flat_slack < slack_ps(whole) or (in_set(whole) and not same(flat_slack, slack_ps(whole))):
                        raise results.CheckError(f"{row}: the flat worst over the set {describe(flat_path)} "
                                                 f"does not fit the whole design's {describe(whole)}")
                    where = "in the set"
                    if not in_set(whole):
                        where = f"inside {results.owner(whole['endpoint'])}, not in the set"
                    print(f"flat_vs_views: {row} views worst {describe(view_path)}")
                    print(f"flat_vs_views: {row} flat worst over the set {describe(flat_path)}")
                    print(f"flat_vs_views: {row} flat worst of the whole design {describe(whole)}, {where}")

                    # Through the tile ports alone, shown but not judged
                    view_ports, flat_ports = (
                        slack_ps(results.worst(results.read_checks(build_dir, view, mode, corner, f"ports_{delay}")))
                        for view in ("views", "flat"))
                    print(f"flat_vs_views: {row} through tile ports, not judged: views {view_ports:.1f} ps, "
                          f"flat {flat_ports:.1f} ps, {view_ports - flat_ports:+.1f} ps apart")

                    # Probes from the first tile: into the next tile it must be
                    # in the set, back into itself only where it leaves the tile
                    for probe in ("next_tile", "same_tile"):
                        path = results.worst(results.read_checks(build_dir, "flat", mode, corner, f"{probe}_{delay}"))
                        ports = tile_ports(path)
                        owners = {pin.split("/")[0] for pin in ports}
                        if probe == "next_tile" and not {"u_stripe0", "u_stripe1"} <= owners:
                            raise results.CheckError(f"{row}: the worst path from u_stripe0 into u_stripe1 "
                                                     f"{describe(path)} crosses no port of both tiles")
                        if in_set(path) and slack_ps(path) < flat_slack:
                            raise results.CheckError(f"{row}: {probe} path {describe(path)} is in the set but "
                                                     f"below its worst slack {flat_slack:.1f} ps")
                        print(f"flat_vs_views: {row} probe {probe} {describe(path)} through "
                              f"{' '.join(ports) if ports else 'no tile port'}, "
                              f"{'in' if in_set(path) else 'not in'} the set")

                    difference = view_slack - flat_slack
                    met = abs(difference) <= LIMIT_PS
                    rows.append((mode, corner, check_name, view_slack, flat_slack, difference, met,
                                 slack_ps(whole), whole["startpoint"], whole["endpoint"]))
                    if not met:
                        failures.append(f"{row}: views {view_slack:.1f} ps, flat {flat_slack:.1f} ps, "
                                        f"{difference:+.1f} ps apart, over {LIMIT_PS:.0f} ps")

        # Table of the comparison, then the whole design's worst beside it
        print(f"flat_vs_views: {'mode':6} {'corner':6} {'check':6} {'views_ps':>9} {'flat_ps':>9} {'diff_ps':>8} "
              f"result {'whole_ps':>9}")
        for mode, corner, check_name, view_slack, flat_slack, difference, met, whole_slack, _, _ in rows:
            print(f"flat_vs_views: {mode:6} {corner:6} {check_name:6} {view_slack:9.1f} {flat_slack:9.1f} "
                  f"{difference:+8.1f} {'met' if met else 'missed':6} {whole_slack:9.1f}")
        for mode, corner, check_name, *_, whole_slack, start, end in rows:
            print(f"flat_vs_views: {mode} {corner} {check_name} whole design {whole_slack:.1f} ps "
                  f"from {start} to {end}")

    results.run("flat_vs_views", body)
    if len(rows) != len(MODES) * len(CORNERS) * len(CHECKS):
        results.finish("flat_vs_views", [f"{len(rows)} rows compared"], "")
    worst_difference = max(rows, key=lambda row: abs(row[5]))
    results.finish("flat_vs_views", failures,
                   f"{len(rows)} rows, largest difference {worst_difference[5]:+.2f} ps "
                   f"({worst_difference[0]} {worst_difference[1]} {worst_difference[2]}), limit {LIMIT_PS:.0f} ps")


if __name__ == "__main__":
    main()
