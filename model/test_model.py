import argparse
import importlib.util
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import supercluster_model as model

UNITY = [0x1000 << 16] * 256


def blank():
    return [[0] * 32 for _ in range(72)]


def config(seed=4, neighbour=1, window=None, calibration=None):
    return model.Config(seed, neighbour, list(window or [0x21] * 64), list(calibration or UNITY))


def sc_word(calibrated, raw, eta, phi, size):
    return calibrated | raw << 22 | eta << 44 | phi << 49 | size << 56


def trailer(number, sent, sweeps, flags=0):
    return number | sent << 8 | flags << 12 | sweeps << 16


def seeds(result):
    return sorted(position for tile in result.tiles for position in tile.seed_positions)


# FLAT REFERENCE
def flat_labels(towers, seed_threshold, neighbour_threshold, sweeps):
    # Global Jacobi on the whole barrel with the phi wrap, used to cross-check the tiles and their halos.
    et = [[towers[phi][eta] & 0x3FF for eta in range(32)] for phi in range(72)]
    labels = [[0] * 32 for _ in range(72)]
    order = {}
    for phi in range(72):
        for eta in range(32):
            tile, column, row = model.to_local(eta, phi)
            order[(tile, row, column)] = (eta, phi)
    for tile in range(4):
        index = 0
        for row in range(36):
            for column in range(16):
                eta, phi = order[(tile, row, column)]
                value = et[phi][eta]
                if value == 0 or value < seed_threshold:
                    continue
                own = 32 * phi + eta
                peak = True
                for dp in (-1, 0, 1):
                    for de in (-1, 0, 1):
                        if (dp or de) and 0 <= eta + de < 32:
                            other_phi = (phi + dp) % 72
                            other = et[other_phi][eta + de]
                            if value < other or (value == other and own < 32 * other_phi + eta + de):
                                peak = False
                if peak and index < 16:
                    labels[phi][eta] = value << 6 | tile << 4 | index
                if peak:
                    index += 1
    for _ in range(sweeps):
        new = [row[:] for row in labels]
        for phi in range(72):
            for eta in range(32):
                if et[phi][eta] >= neighbour_threshold:
                    new[phi][eta] = max(labels[(phi + dp) % 72][eta + de]
                                        for dp in (-1, 0, 1) for de in (-1, 0, 1) if 0 <= eta + de < 32)
        labels = new
    return labels


def tile_labels_global(result):
    labels = [[0] * 32 for _ in range(72)]
    for tile in range(4):
        for row in range(36):
            for column in range(16):
                eta, phi = model.to_global(tile, column, row)
                labels[phi][eta] = result.labels[tile][row][column]
    return labels


# CHECKS
def test_single_tower():
    towers = blank()
    towers[10][5] = 0x3F << 10 | 100
    words, last = model.run_event(towers, config(), 7)
    assert words == [sc_word(100, 100, 5, 10, 1)], [hex(w) for w in words]
    assert last == trailer(7, 1, 1), hex(last)

    calibration = list(UNITY)
    calibration[model.calibration_address(100, 20)] = 0x2000 << 16 | (-5 & 0xFFFF)
    towers = blank()
    towers[50][20] = 100
    words, last = model.run_event(towers, config(calibration=calibration), 255)
    assert model.calibration_address(100, 20) == 4 << 4 | 4
    assert words == [sc_word(195, 100, 20, 50, 1)], [hex(w) for w in words]
    assert last == trailer(255, 1, 1)


def test_plateau_across_tile_edge():
    towers = blank()
    towers[20][15] = 50
    towers[20][16] = 50
    result = model.process_event(towers, 4, 1, [0x21] * 64)
    assert seeds(result) == [(16, 20)]
    assert [tile.seeds_found for tile in result.tiles] == [0, 1, 0, 0]
    assert result.tiles[0].partials_sent == 1
    words, last = model.output_words(result, UNITY, 0)
    assert words == [sc_word(100, 100, 16, 20, 1)] and last == trailer(0, 1, 2)

    towers = blank()
    towers[35][4] = 77
    towers[36][4] = 77
    towers[35][5] = 77
    towers[36][5] = 77
    result = model.process_event(towers, 4, 1, [0x21] * 64)
    assert seeds(result) == [(5, 36)]


def test_cluster_across_phi_wrap():
    towers = blank()
    towers[0][8] = 200
    towers[71][8] = 80
    towers[71][7] = 60
    towers[1][9] = 50
    result = model.process_event(towers, 4, 1, [0x21] * 64)
    assert seeds(result) == [(8, 0)]
    assert result.tiles[2].partials_sent == 1
    words, _ = model.output_words(result, UNITY, 0)
    assert words == [sc_word(390, 390, 8, 0, 1)]

    towers = blank()
    towers[71][20] = 90
    towers[0][20] = 90
    assert seeds(model.process_event(towers, 4, 1, [0x21] * 64)) == [(20, 71)]

    # merger phi distance across the wrap: phi 1 and phi 70 are 3 apart
    towers = blank()
    towers[1][5] = 300
    towers[70][5] = 100
    window = [0x21] * 64
    assert model.window_address(300, 5) == 5 << 3 | 5
    window[45] = 0x30
    words, last = model.run_event(towers, config(window=window))
    assert words == [sc_word(400, 400, 5, 1, 2)] and last == trailer(0, 1, 1)
    window[45] = 0x2F
    words, _ = model.run_event(towers, config(window=window))
    assert len(words) == 2


def test_seed_tie_order():
    towers = blank()
    for phi in (19, 20, 21):
        for eta in (9, 10, 11):
            towers[phi][eta] = 60
    result = model.process_event(towers, 4, 1, [0x21] * 64)
    assert seeds(result) == [(11, 21)]

    # equal seeds in one tile: the larger index wins the bridge and then the other seed
    towers = blank()
    towers[10][3] = 100
    towers[10][7] = 100
    for eta in (4, 5, 6):
        towers[10][eta] = 20
    result = model.process_event(towers, 4, 1, [0x21] * 64)
    assert result.tiles[0].seeds_kept == 2
    assert [(c.index, c.et, c.eta) for c in result.clusters] == [(1, 260, 7)]
    assert result.sweeps == 5


def test_sweep_stop_rule():
    def chain(length):
        towers = blank()
        towers[10][3] = 500
        for k in range(1, length + 1):
            towers[10][3 + k] = 400 - 10 * k
        return model.process_event(towers, 10, 3, [0x21] * 64)

    single = chain(0)
    assert single.sweeps == 1 and not single.sweep_limit
    seven = chain(7)
    assert seven.sweeps == 8 and not seven.sweep_limit
    assert seven.clusters[0].et == 500 + sum(400 - 10 * k for k in range(1, 8))
    eight = chain(8)
    assert eight.sweeps == 8 and eight.sweep_limit
    twelve = chain(12)
    assert twelve.sweep_limit and twelve.clusters[0].et == 500 + sum(400 - 10 * k for k in range(1, 9))
    assert (twelve.trailer(3, 1) >> 15) & 1 and (twelve.trailer(3, 1) >> 16) == 8

    rng = random.Random(5)
    for _ in range(4):
        towers = [[rng.choice((0, 0, 0, 1, 2, rng.randrange(1024))) for _ in range(32)] for _ in range(72)]
        result = model.process_event(towers, 30, 2, [0x21] * 64)
        assert tile_labels_global(result) == flat_labels(towers, 30, 2, result.sweeps)
        if not result.sweep_limit:
            assert flat_labels(towers, 30, 2, result.sweeps) == flat_labels(towers, 30, 2, result.sweeps + 1)


def test_equal_indices_from_two_neighbours():
    towers = blank()
    towers[71][5] = 500
    towers[0][5] = 40
    towers[5][16] = 450
    towers[5][15] = 30
    result = model.process_event(towers, 4, 1, [0x21] * 64)
    assert [tile.seeds_kept for tile in result.tiles] == [0, 1, 1, 0]
    assert result.tiles[0].partials_sent == 2
    words, last = model.output_words(result, UNITY, 9)
    assert words == [sc_word(540, 540, 5, 71, 1), sc_word(480, 480, 16, 5, 1)], [hex(w) for w in words]
    assert last == trailer(9, 2, 2)


def test_stream_framing():
    towers = blank()
    towers[3][3] = 90
    words = model.towers_to_words(towers)
    stimulus = []
    cycle = 0
    for base in range(0, 256, 32):
        stimulus.append(("W", cycle, 0, model.header_word(model.OPCODE_WRITE, model.TARGET_CALIBRATION, base, 32)))
        stimulus += [("W", cycle + 1 + k, 0, 0x1000 << 16) for k in range(32)]
        cycle += 33
    for sof in (300, 624, 924, 1290):
        stimulus += [("W", sof + w, int(w == 0), words[w]) for w in range(288)]
    stimulus.append(("E", 2300))
    lines, stream = model.run_stream(stimulus)
    expected_word = "S %016x" % sc_word(90, 90, 3, 3, 1)
    assert lines == [expected_word, "T %016x 587" % trailer(0, 1, 1), expected_word,
                     "T %016x 911" % trailer(1, 1, 1), expected_word, "T %016x 1577" % trailer(3, 1, 1), "F 01"], lines


# TOWER MASK
def test_tower_mask():
    towers = blank()
    towers[10][5] = 0x20 << 10 | 300
    towers[10][6] = 0x1F << 10 | 120
    towers[40][20] = 0x3F << 10 | 250
    towers[41][21] = 200
    zeroed = [row[:] for row in towers]
    zeroed[10][5] = 0x20 << 10
    zeroed[40][20] = 0x3F << 10
    masked = config()
    masked.mask_enable = True
    assert model.run_event(towers, masked, 3) == model.run_event(zeroed, config(), 3)
    words, last = model.run_event(towers, config(), 3)
    assert words == [sc_word(450, 450, 20, 40, 1), sc_word(420, 420, 5, 10, 1)] and last == trailer(3, 2, 2), \
        [hex(w) for w in words]
    words, last = model.run_event(towers, masked, 3)
    assert words == [sc_word(200, 200, 21, 41, 1), sc_word(120, 120, 6, 10, 1)] and last == trailer(3, 2, 1), \
        [hex(w) for w in words]
    assert model.mask_towers(towers)[10][5] == 0x8000 and model.mask_towers(towers)[10][6] == towers[10][6]

    # The halo of the eta neighbour sees the masked ET, so the plain tower across the edge is the seed.
    towers = blank()
    towers[20][15] = 0x20 << 10 | 400
    towers[20][16] = 150
    assert seeds(model.process_event(towers, 4, 1, [0x21] * 64)) == [(15, 20)]
    assert seeds(model.process_event(towers, 4, 1, [0x21] * 64, True)) == [(16, 20)]


def event_items(sof, towers):
    words = model.towers_to_words(towers)
    return [("W", sof + w, int(w == 0), words[w]) for w in range(model.EVENT_WORDS)]


def write_items(cycle, address, item):
    return [("W", cycle, 0, model.header_word(model.OPCODE_WRITE, model.TARGET_CONTROL, address, 1)),
            ("W", cycle + 1, 0, item)]


def test_mask_stream():
    # A write whose payload is in the cycle before an sof is seen by that event, one right after an event's last
    # word is not, and a reset clears the bit.
    towers = blank()
    towers[0][3] = 0x20 << 10 | 90
    towers[1][4] = 40
    stimulus = []
    for base in range(0, 256, 32):
        stimulus.append(("W", base, 0, model.header_word(model.OPCODE_WRITE, model.TARGET_CALIBRATION, base, 32)))
        stimulus += [("W", base + 1 + k, 0, 0x1000 << 16) for k in range(32)]
    stimulus += write_items(398, 0, 1 << 31 | 0x00010004)
    stimulus += event_items(400, towers)
    stimulus += write_items(688, 0, 0x00010004)
    stimulus.append(("W", 690, 0, model.header_word(model.OPCODE_READ, model.TARGET_CONTROL, 0, 3)))
    stimulus += event_items(724, towers)
    stimulus += write_items(1046, 0, 1 << 31 | 0x00010004)
    stimulus += event_items(1048, towers)
    stimulus.append(("R", 2100, 1))
    stimulus.append(("W", 2105, 0, model.header_word(model.OPCODE_READ, model.TARGET_CONTROL, 0, 1)))
    stimulus += event_items(2300, towers)
    stimulus.append(("E", 3400))
    lines, stream = model.run_stream(stimulus)
    masked = ["S %016x" % sc_word(40, 40, 4, 1, 1)]
    plain = ["S %016x" % sc_word(130, 130, 3, 0, 1)]
    assert [record.config.mask_enable for record in stream.events] == [True, False, True, False]
    assert lines == (["B %016x" % 0x00010004, "B %016x" % (1 << 32 | 0x40), "B %016x" % (2 << 32 | 0x5CB00502)]
                     + masked + ["T %016x 687" % trailer(0, 1, 1)] + plain + ["T %016x 1011" % trailer(1, 1, 2)]
                     + masked + ["T %016x 1335" % trailer(2, 1, 1), "X 2100"] + ["B %016x" % 0x00010004]
                     + plain + ["T %016x 2587" % trailer(0, 1, 2), "F 00"]), lines


# MASKED FLAG
def status_read(cycle, address=1, count=1, target=model.TARGET_CONTROL):
    return [("W", cycle, 0, model.header_word(model.OPCODE_READ, target, address, count))]


def test_masked_flag():
    # Bit 6 is in the register from the end of the cycle two after a flagged word written with the mask in force,
    # and a clear in that same cycle loses. Packet words, too-close events and events without the mask leave it clear.
    tower_5 = blank()
    tower_5[20][13] = model.MASK_FLAG
    word_0 = blank()
    word_0[0][7] = model.MASK_FLAG
    everything = [[model.MASK_FLAG] * 32 for _ in range(72)]
    every_tower = sum(model.MASK_FLAG << 16 * i for i in range(8))
    masked = model.MASK_ENABLE | 0x00010004
    short = [("W", 2020 + w, int(w == 0), every_tower * (w == 3)) for w in range(5)]
    cut = event_items(2300, blank())[:50]
    cut[40] = ("W", 2340, 0, model.MASK_FLAG << 48)

    stimulus = write_items(0, 0, masked) + event_items(10, tower_5) + status_read(400)
    stimulus += write_items(520, 1, model.FLAG_MASKED) + event_items(522, word_0) + status_read(900)
    stimulus += write_items(1020, 1, model.FLAG_MASKED) + status_read(1100)
    stimulus += event_items(1220, blank()) + event_items(1520, everything)
    stimulus += [("W", 1810, 0, every_tower)] + write_items(1811, 0, every_tower | masked) + status_read(1900)
    stimulus += short + status_read(2100)
    stimulus += write_items(2220, 1, 0x7F) + cut + event_items(2350, blank()) + status_read(2700)
    stimulus += write_items(2820, 1, 0x7F) + write_items(2830, 0, 0x00010004) + event_items(2900, everything)
    stimulus += status_read(3200)
    stimulus += write_items(3320, 0, masked) + event_items(3400, word_0) + status_read(3700)
    stimulus += [("R", 3820, 1)] + status_read(3830) + [("E", 4000)]
    lines, stream = model.run_stream(stimulus)
    reads = [line for line in lines if line.startswith("B ")]
    assert reads == ["B %016x" % (1 << 32 | value) for value in (0x40, 0x40, 0, 0x01, 0x41, 0x41, 0, 0x40, 0)], reads
    sets = [low for low, high, bits in stream.segments[0]["flags"].sets if bits == model.FLAG_MASKED]
    assert sets == [92, 523, 2024, 2341, 3401] and stream.notes["masked_words"] == 5, sets

    # A status item formed in cycle e + 4 for a header in cycle e, or two cycles after the read ahead, reads the set
    # of a word in cycle n from cycle n + 3 on. The F line leaves bit 6 out.
    stimulus = write_items(0, 0, masked) + status_read(18) + status_read(19) + event_items(20, word_0)
    stimulus += write_items(1000, 1, model.FLAG_MASKED)
    stimulus += status_read(1100, 0, 2) + status_read(1101) + status_read(1102, 0, 4) + event_items(1104, word_0)
    lines, stream = model.run_stream(stimulus + [("E", 2200)])
    reads = stream.segments[0]["reads"]
    assert [(read.first_low, read.first_high, read.last_high) for read in reads] == [
        (22, 22, 22), (24, 24, 24), (1104, 1104, 1105), (1107, 1107, 1107), (1109, 1109, 1112)], reads
    assert [int(line[2:], 16) & 0xFF for line in lines if line.startswith("B 00000001")] == [0, 0x40, 0, 0x40, 0x40]
    assert lines[-1] == "F 00" and stream.segments[0]["flags"].value(2200, 2200) == model.FLAG_MASKED, lines

    # An event's output burst in the way of a read's later items leaves their cycles open.
    lines, stream = model.run_stream(write_items(0, 0, masked) + event_items(20, word_0) + status_read(400, 0, 2)
                                     + [("E", 1100)])
    read = stream.segments[0]["reads"][0]
    assert read.item_cycles(0) == (404, 404) and read.item_cycles(1) == (405, 405 + model.OUTPUT_BURST), read

    # Behind a table read the item's cycle is not known, and a read that may fall on either side of the set is
    # refused.
    stimulus = write_items(0, 0, masked) + status_read(5, 0, 1, model.TARGET_WINDOW) + status_read(6)
    try:
        model.run_stream(stimulus + event_items(20, word_0) + [("E", 1100)])
    except model.Ambiguous as error:
        assert "status bit 6" in str(error), error
    else:
        raise AssertionError("a read across the masked flag's set was not refused")


TESTS = [test_single_tower, test_plateau_across_tile_edge, test_cluster_across_phi_wrap, test_seed_tie_order,
         test_sweep_stop_rule, test_equal_indices_from_two_neighbours, test_stream_framing, test_tower_mask,
         test_mask_stream, test_masked_flag]


# RELEASE 1.0 CASES
def load_release_model(folder):
    path = os.path.join(folder, "model", "supercluster_model.py")
    spec = importlib.util.spec_from_file_location("release_model", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def read_stimulus(path):
    items = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "W":
                items.append(("W", int(fields[1]), int(fields[2]), int(fields[3], 16)))
            elif fields[0] == "R":
                items.append(("R", int(fields[1]), int(fields[2])))
            else:
                items.append(("E", int(fields[1])))
    return items


def read_lines(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip() and not line.startswith("#")]


def thresholds_written(items):
    """True if a write packet of the stimulus sets bit 31 of the thresholds."""
    pending = []
    for item in items:
        if item[0] != "W":
            continue
        if pending and not item[2]:
            if pending.pop(0) == 0 and item[3] >> 31 & 1:
                return True
            continue
        pending = []
        header = model.decode_header(item[3])
        if header and header[0] == model.OPCODE_WRITE and header[1] == model.TARGET_CONTROL:
            pending = list(range(header[2], header[2] + header[3]))
    return False


def allowed_difference(old, new, bit_31):
    if not (old.startswith("B ") and new.startswith("B ")):
        return False
    old_word, new_word = int(old[2:], 16), int(new[2:], 16)
    if old_word >> 32 != new_word >> 32:
        return False
    if old_word >> 32 == 2:
        return old_word & 0xFFFFFF00 == 0x5CB00100 and new_word & 0xFFFFFF00 == 0x5CB00500 and old_word & 0xFF == new_word & 0xFF
    return old_word >> 32 == 0 and bit_31 and old_word ^ new_word == 1 << 31


def check_release_cases(release):
    """Every release 1.0 case through both models: only identity and bit-31 threshold readback may differ."""
    old_model = load_release_model(release)
    cases = os.path.join(release, "tests", "cases")
    names = sorted(name[:-5] for name in os.listdir(cases) if name.endswith(".stim"))
    assert len(names) == 11, names
    here = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    for name in names:
        items = read_stimulus(os.path.join(cases, name + ".stim"))
        committed = read_lines(os.path.join(cases, name + ".expect"))
        old_lines, _ = old_model.run_stream(items)
        new_lines, _ = model.run_stream(items)
        assert old_lines == committed, "%s: release 1.0 model differs from its own expect file" % name
        assert len(old_lines) == len(new_lines), name
        bit_31 = thresholds_written(items)
        changed = [(old, new) for old, new in zip(old_lines, new_lines) if old != new]
        wrong = [pair for pair in changed if not allowed_difference(*pair, bit_31)]
        assert not wrong, "%s: %s" % (name, wrong[:3])
        print("  %-12s %4d lines, %d readback words differ%s" % (name, len(old_lines), len(changed),
                                                                 ", bit 31 written" if bit_31 else ""))
        if name == "workload":
            same_stimulus_but_masks(items, read_stimulus(os.path.join(here, name + ".stim")))
        else:
            assert read_stimulus(os.path.join(here, name + ".stim")) == items, "%s: stimulus changed" % name


def same_stimulus_but_masks(old, new):
    # The workload keeps its cycles, sof and packets. Only bit 15 of towers and bit 31 of threshold items change.
    flags = sum(1 << (16 * i + 15) for i in range(8))
    assert [item[:3] for item in old] == [item[:3] for item in new], "workload: cycles or sof changed"
    for a, b in zip(old, new):
        if a[0] == "W":
            assert (a[3] ^ b[3]) & ~flags == 0, "workload: word at cycle %d changed beyond the mask bits" % a[1]


def main():
    parser = argparse.ArgumentParser(description="Self-checks of the reference model.")
    parser.add_argument("--release", required=True,
                        help="a release 1.0 copy of the project, with its model/ and tests/cases/")
    args = parser.parse_args()
    tests = TESTS + [lambda: check_release_cases(args.release)]
    names = [test.__name__ for test in TESTS] + ["release_1_0_cases"]
    failed = 0
    for test, name in zip(tests, names):
        try:
            test()
            print("PASS %s" % name)
        except (AssertionError, OSError, ValueError, model.Ambiguous) as error:
            failed += 1
            print("FAIL %s: %s" % (name, error))
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
