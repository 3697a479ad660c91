#!/usr/bin/env python3
"""Reference model of the Lesath-WSE flood, input framing and output packing."""

import argparse
import collections
import sys

SIZE = 32
PIXELS = SIZE * SIZE
LEVELS = 256
BEATS_IN = 256
BEATS_OUT = 128
PAD_GRAY = 255
REVISIONS = ("a", "b")

# NW, N, NE, W, E, SW, S, SE
SCAN_ORDER = ((-1, -1), (-1, 0), (-1, 1), (0, -1), (0, 1), (1, -1), (1, 0), (1, 1))


def index(row, column):
    return row * SIZE + column


def _neighbor_table():
    table = []
    for pixel in range(PIXELS):
        row, column = divmod(pixel, SIZE)
        table.append(tuple(index(row + dr, column + dc) for dr, dc in SCAN_ORDER
                           if 0 <= row + dr < SIZE and 0 <= column + dc < SIZE))
    return table


NEIGHBORS = _neighbor_table()


def load_order():
    """Pixel indices in the order the engine loads them."""
    for pair in range(SIZE // 2):
        for column in range(SIZE):
            yield index(2 * pair, column)
            yield index(2 * pair + 1, column)


class FloodError(AssertionError):
    pass


class Flood:
    """Result of one tile: labels and the counts that the cycle budget rests on."""

    def __init__(self):
        self.labels = [0] * PIXELS
        self.contested = [False] * PIXELS
        self.pops = 0
        self.pushes = 0
        self.requeues = 0
        self.serial_pops = 0
        self.level_changes = 0
        self.load_stalls = 0
        self.pop_count = [0] * PIXELS

    def line_pixels(self):
        return sum(1 for label in self.labels if label == 0)

    def estimated_cycles(self):
        # Per-pop costs of the planned pipeline, not a measurement: 3 cycles a
        # pop, 1 more for a pop that waits on its predecessor's push or on a
        # level change, 6 to drain the last pop.
        load = PIXELS // 2 + self.load_stalls
        flood = 3 * self.pops + self.serial_pops + self.level_changes + (6 if self.pops else 0)
        unload = PIXELS // 4
        return load, flood, unload

    def summary(self):
        load, flood, unload = self.estimated_cycles()
        return ("pops %d pushes %d requeues %d contested %d line %d serial %d "
                "level_changes %d load_stalls %d estimate %d+%d+%d=%d"
                % (self.pops, self.pushes, self.requeues, sum(self.contested),
                   self.line_pixels(), self.serial_pops, self.level_changes,
                   self.load_stalls, load, flood, unload, load + flood + unload))


def flood_tile(gray, marker, revision="a", check=False):
    """Flood one tile given as 1,024 gray levels and markers in raster order."""
    if revision not in REVISIONS:
        raise ValueError("revision must be a or b")
    if len(gray) != PIXELS or len(marker) != PIXELS:
        raise ValueError("a tile has %d pixels" % PIXELS)

    result = Flood()
    labels = result.labels
    queued = [False] * PIXELS
    in_list = [False] * PIXELS
    decided = [0] * PIXELS
    pushed_by = [None] * PIXELS
    lists = [collections.deque() for _ in range(LEVELS)]

    # Load
    order = list(load_order())
    for position, pixel in enumerate(order):
        labels[pixel] = marker[pixel]
        if marker[pixel]:
            queued[pixel] = True
            in_list[pixel] = True
            lists[gray[pixel]].appendleft(pixel)
        if position % 2 == 1:
            upper = order[position - 1]
            if marker[upper] and marker[pixel] and gray[upper] != gray[pixel]:
                result.load_stalls += 1

    # Flood
    level = 0
    previous_level = None
    while True:
        while level < LEVELS and not lists[level]:
            level += 1
        if level == LEVELS:
            break

        pixel = lists[level].popleft()
        in_list[pixel] = False
        if pushed_by[pixel] is not None and pushed_by[pixel] == result.pops - 1:
            result.serial_pops += 1
        elif previous_level is not None and level != previous_level:
            result.level_changes += 1
        previous_level = level
        pop_number = result.pops
        result.pops += 1
        result.pop_count[pixel] += 1

        if labels[pixel] == 0:
            neighbor_labels = [labels[n] for n in NEIGHBORS[pixel] if labels[n]]
            if not neighbor_labels:
                # Nothing labelled around it yet. Leave it for a labelled
                # neighbor to push again, or a basin behind a contested
                # entrance would turn into line.
                queued[pixel] = False
                result.requeues += 1
                continue
            if all(label == neighbor_labels[0] for label in neighbor_labels):
                labels[pixel] = neighbor_labels[0]
            else:
                result.contested[pixel] = True
                if revision == "b":
                    labels[pixel] = neighbor_labels[0]

        decided[pixel] += 1
        if check and decided[pixel] != 1:
            raise FloodError("pixel %d decided twice" % pixel)

        # Push
        for neighbor in NEIGHBORS[pixel]:
            if queued[neighbor]:
                continue
            if check and in_list[neighbor]:
                raise FloodError("pixel %d pushed while on a list" % neighbor)
            target = max(level, gray[neighbor])
            lists[target].append(neighbor)
            queued[neighbor] = True
            in_list[neighbor] = True
            pushed_by[neighbor] = pop_number
            result.pushes += 1

    if check:
        _check_final(result, gray, marker, queued, in_list, decided, revision)
    return result


def _check_final(result, gray, marker, queued, in_list, decided, revision):
    labels = result.labels
    if any(in_list):
        raise FloodError("a list is left nonempty")
    marker_labels = set(label for label in marker if label)
    for pixel in range(PIXELS):
        if marker[pixel] and decided[pixel] != 1:
            raise FloodError("marker pixel %d popped %d times" % (pixel, decided[pixel]))
        if labels[pixel] and decided[pixel] != 1 and not marker[pixel]:
            raise FloodError("labelled pixel %d decided %d times" % (pixel, decided[pixel]))
        if result.contested[pixel] and decided[pixel] != 1:
            raise FloodError("contested pixel %d decided %d times" % (pixel, decided[pixel]))
        if decided[pixel] and not queued[pixel]:
            raise FloodError("decided pixel %d has its queued flag clear" % pixel)
        if labels[pixel] and labels[pixel] not in marker_labels:
            raise FloodError("pixel %d has label %d, not a marker's" % (pixel, labels[pixel]))
    if not marker_labels and (result.pops or any(labels)):
        raise FloodError("a tile without a marker was flooded")
    if revision == "b" and result.requeues:
        raise FloodError("revision B left a pixel with no labelled neighbor")


def flood_tiles(tiles, revision="a", check=False):
    return [flood_tile(gray, marker, revision, check) for gray, marker in tiles]


# Stream formats

def pack_tile(gray, marker):
    """Input beats of one tile as (last, data) with TLAST on beat 255."""
    beats = []
    for beat in range(BEATS_IN):
        data = 0
        for lane in range(4):
            pixel = 4 * beat + lane
            data |= ((marker[pixel] << 8) | gray[pixel]) << (16 * lane)
        beats.append((1 if beat == BEATS_IN - 1 else 0, data))
    return beats


def pack_labels(labels):
    """Output beats of one tile as (last, data) with TLAST on beat 127."""
    beats = []
    for beat in range(BEATS_OUT):
        data = 0
        for lane in range(8):
            data |= labels[8 * beat + lane] << (8 * lane)
        beats.append((1 if beat == BEATS_OUT - 1 else 0, data))
    return beats


def unpack_labels(beats):
    if len(beats) % BEATS_OUT:
        raise ValueError("%d output beats is not a whole number of tiles" % len(beats))
    tiles = []
    for start in range(0, len(beats), BEATS_OUT):
        labels = []
        for offset, (last, data) in enumerate(beats[start:start + BEATS_OUT]):
            if last != (offset == BEATS_OUT - 1):
                raise ValueError("output TLAST out of place at beat %d" % (start + offset))
            labels.extend((data >> (8 * lane)) & 0xFF for lane in range(8))
        tiles.append(labels)
    return tiles


class Framing:
    def __init__(self):
        self.tiles = []
        self.framing_errors = 0
        self.no_marker_tiles = 0
        self.dropped_beats = 0
        self.partial_beats = 0


def frame_stream(beats):
    """Split a raw input beat stream into tiles by the dispatcher's framing rule."""
    framing = Framing()
    gray = []
    marker = []
    dropping = False

    for last, data in beats:
        if dropping:
            framing.dropped_beats += 1
            if last:
                dropping = False
            continue

        for lane in range(4):
            pixel = (data >> (16 * lane)) & 0xFFFF
            gray.append(pixel & 0xFF)
            marker.append(pixel >> 8)

        beat = len(gray) // 4 - 1
        if beat < BEATS_IN - 1 and not last:
            continue
        if beat < BEATS_IN - 1:
            framing.framing_errors += 1
            gray.extend([PAD_GRAY] * (PIXELS - len(gray)))
            marker.extend([0] * (PIXELS - len(marker)))
        elif not last:
            framing.framing_errors += 1
            dropping = True

        framing.tiles.append((gray, marker))
        if not any(marker):
            framing.no_marker_tiles += 1
        gray = []
        marker = []

    framing.partial_beats = len(gray) // 4
    return framing


def expected_output(beats, revision="a", check=False):
    """Expected output beats and the framing result for a raw input stream."""
    framing = frame_stream(beats)
    floods = flood_tiles(framing.tiles, revision, check)
    output = []
    for flood in floods:
        output.extend(pack_labels(flood.labels))
    return output, framing, floods


# Hex files

def format_beat(last, data):
    return "%x%016x" % (last, data)


def read_beats(path):
    beats = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("//", 1)[0].strip()
            if not text:
                continue
            if len(text) != 17 or text[0] not in "01":
                raise ValueError("%s:%d: not a beat: %r" % (path, number, text))
            beats.append((int(text[0]), int(text[1:], 16)))
    return beats


def write_beats(path, beats, header):
    with open(path, "w") as handle:
        handle.write("// %s\n" % header)
        for last, data in beats:
            handle.write(format_beat(last, data) + "\n")


# Command line

def show_labels(labels):
    rows = []
    for row in range(SIZE):
        rows.append(" ".join("%02x" % labels[index(row, column)] for column in range(SIZE)))
    return "\n".join(rows)


def compare(expected, actual):
    """First differing label as a message, or None."""
    expected_tiles = unpack_labels(expected)
    actual_tiles = unpack_labels(actual)
    if len(expected_tiles) != len(actual_tiles):
        return "%d tiles expected, %d seen" % (len(expected_tiles), len(actual_tiles))
    for tile, (want, got) in enumerate(zip(expected_tiles, actual_tiles)):
        for pixel in range(PIXELS):
            if want[pixel] != got[pixel]:
                row, column = divmod(pixel, SIZE)
                return ("tile %d pixel (%d, %d): label %d expected, %d seen"
                        % (tile, row, column, want[pixel], got[pixel]))
    return None


def main(argv=None):
    parser = argparse.ArgumentParser(description="Flood the tiles of an input beat file.")
    parser.add_argument("input", help="input beats, one a line: TLAST then 64-bit TDATA in hex")
    parser.add_argument("--revision", choices=REVISIONS, default="a",
                        help="a, or b where a contested pixel takes its first labelled neighbor's label")
    parser.add_argument("--out", help="write the expected output beats here")
    parser.add_argument("--compare", help="output beats to check against the model")
    parser.add_argument("--show", type=int, action="append", default=[],
                        help="print the labels of this tile")
    arguments = parser.parse_args(argv)

    beats = read_beats(arguments.input)
    output, framing, floods = expected_output(beats, arguments.revision, check=True)

    print("beats %d tiles %d framing_errors %d no_marker_tiles %d dropped %d"
          % (len(beats), len(framing.tiles), framing.framing_errors,
             framing.no_marker_tiles, framing.dropped_beats))
    if framing.partial_beats:
        print("error: stream ends %d beats into a tile" % framing.partial_beats)
        return 1
    for number, flood in enumerate(floods):
        print("tile %d: %s" % (number, flood.summary()))
    for number in arguments.show:
        print(show_labels(floods[number].labels))

    if arguments.out:
        write_beats(arguments.out, output,
                    "Expected by model/wse_model.py, revision %s, from %s"
                    % (arguments.revision.upper(), arguments.input))
    if arguments.compare:
        message = compare(output, read_beats(arguments.compare))
        if message:
            print("MISMATCH " + message)
            return 1
        print("MATCH %d tiles" % len(floods))
    return 0


if __name__ == "__main__":
    sys.exit(main())
