"""Flat clock latency and skew across the block"""

import argparse

import results

# Limits in ps: the requirements' root latency, block skew and tile insertion,
# and the clock plan's tile pin spread and split of the skew inside a tile
ROOT_LATENCY = 595.0
BLOCK_SKEW = 100.0
TILE_PIN_SPREAD = 20.0
TILE_SKEW = 60.0
TILE_INSERTION = 250.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build_dir")
    arguments = parser.parse_args()
    failures = []
    rows = []

    def body():
        for corner in ("ss", "tt", "ff"):
            summary = results.read_summary(arguments.build_dir, "flat", "func", corner)
            print(f"clock_flat: {corner} read {results.inputs_line(summary)}")
            pins = results.read_clock_pins(arguments.build_dir, "func", corner)
            sinks = pins["register"] + pins["memory"]
            print(f"clock_flat: {corner} {len(pins['register'])} registers, {len(pins['memory'])} memory clock pins")

            # Root latency and block skew, on the arrival midway between early and late
            latest = max(sinks, key=lambda sink: sink[3])
            earliest = min(sinks, key=lambda sink: sink[3])
            latest_late = max(sinks, key=lambda sink: sink[5])
            block_skew = latest[3] - earliest[3]
            print(f"clock_flat: {corner} latest {latest[0]} at {latest[3]:.1f} ps "
                  f"(late arrival at most {latest_late[5]:.1f} ps at {latest_late[0]})")
            print(f"clock_flat: {corner} earliest {earliest[0]} at {earliest[3]:.1f} ps")

            # Tile clock entries and each tile's own spread
            entries = {}
            for pin, where, _cell, mid, _early, _late in pins["tile_entry"]:
                entries.setdefault(where, []).append(mid)
            entry = {where: sum(values) / len(values) for where, values in entries.items()}
            if sorted(entry) != sorted(results.TILES):
                raise results.CheckError(f"{corner}: clock entries found for {sorted(entry)} only")
            spread = max(entry.values()) - min(entry.values())
            tile_skews = {}
            tile_insertions = {}
            for tile in results.TILES:
                mids = [sink[3] for sink in pins["register"] if sink[1] == tile]
                if not mids:
                    raise results.CheckError(f"{corner}: no registers in {tile}")
                tile_skews[tile] = max(mids) - min(mids)
                tile_insertions[tile] = (min(mids) - entry[tile], sum(mids) / len(mids) - entry[tile],
                                         max(mids) - entry[tile])
                print(f"clock_flat: {corner} {tile} entry {entry[tile]:.1f} ps, {len(mids)} registers, insertion "
                      f"{tile_insertions[tile][0]:.1f} to {tile_insertions[tile][2]:.1f} ps "
                      f"(mean {tile_insertions[tile][1]:.1f}), skew {tile_skews[tile]:.1f} ps")
            top = [sink[3] for sink in sinks if sink[1] == "top"]
            print(f"clock_flat: {corner} top registers and memories {min(top):.1f} to {max(top):.1f} ps")
            worst_tile = max(tile_skews, key=tile_skews.get)
            insertion = max(value[2] for value in tile_insertions.values())
            means = [value[1] for value in tile_insertions.values()]
            rows.append((corner, latest[3], block_skew, spread, tile_skews[worst_tile], worst_tile, insertion,
                         max(means) - min(means)))

            for name, value, limit in (("root to register latency", latest[3], ROOT_LATENCY),
                                       ("block skew", block_skew, BLOCK_SKEW),
                                       ("tile clock pin spread", spread, TILE_PIN_SPREAD),
                                       (f"skew inside {worst_tile}", tile_skews[worst_tile], TILE_SKEW),
                                       ("tile pin to register insertion", insertion, TILE_INSERTION)):
                if value > limit:
                    failures.append(f"{corner} {name} {value:.1f} ps, over {limit:.0f} ps")

        print(f"clock_flat: {'corner':6} {'latency':>8} {'skew':>8} {'spread':>8} {'tile_skew':>9} "
              f"{'insertion':>9} {'mean_range':>10}")
        for corner, latency, skew, spread, tile_skew, _tile, insertion, mean_range in rows:
            print(f"clock_flat: {corner:6} {latency:8.1f} {skew:8.1f} {spread:8.1f} {tile_skew:9.1f} "
                  f"{insertion:9.1f} {mean_range:10.1f}")

    def worst(column):
        return max(row[column] for row in rows)

    results.run("clock_flat", body)
    results.finish("clock_flat", failures,
                   f"worst over ss, tt, ff: latency {worst(1):.1f} ps (limit {ROOT_LATENCY:.0f}), block skew "
                   f"{worst(2):.1f} ps (limit {BLOCK_SKEW:.0f}), tile pin spread {worst(3):.1f} ps "
                   f"(limit {TILE_PIN_SPREAD:.0f}), tile skew {worst(4):.1f} ps (limit {TILE_SKEW:.0f}), "
                   f"tile insertion {worst(6):.1f} ps (limit {TILE_INSERTION:.0f})")


if __name__ == "__main__":
    main()
