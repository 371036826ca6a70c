#!/usr/bin/env python3
"""Layer digests of a GDSII stream, and the comparison of two digest tables.

    scripts/gds_layer_digest.py digest FILE.gds [-o TABLE]
    scripts/gds_layer_digest.py compare REFERENCE_TABLE TABLE

A rebuilt GDS never has the SHA-256 of an earlier build, since the library
and every structure carry the time they were written. The digest table
stands in for the file's checksum: it reads the stream's records directly
(no layout library is needed) and gives one row for each cell and GDS
layer/datatype, with the number of elements and a digest of them.

How a digest is formed:

- Each element of a structure is written as one line of text. BOUNDARY and
  BOX: kind, layer, datatype and the polygon's points, with the closing
  point, repeated points and points on a straight edge removed, turned
  clockwise and started at the lowest, then leftmost point. PATH: layer,
  datatype, path type, width, begin and end extensions and its points,
  taken in the direction whose point list sorts first (the extensions
  swapped with it). TEXT: layer, text type, presentation, transformation
  (reflection, magnification, angle), position and string. NODE: layer,
  node type and points. SREF and AREF: the referenced structure's name,
  transformation, position (and for AREF columns, rows and the two corner
  points). Every line ends with the element's ELFLAGS, PLEX and its
  properties, sorted by attribute number. Reals are decoded and written in
  their shortest exact decimal form, so two encodings of one value match.
- An element with a layer belongs to the row (cell, layer/datatype); TEXT
  to (cell, layer/texttype) and NODE to (cell, layer/nodetype). SREF and
  AREF belong to the row (cell, instances), so a moved, swapped, added or
  removed instance changes that row even where no shape of the cell does.
- A row's digest is the SHA-256 of its lines, sorted and each ended by a
  newline (the order in which the writer put the elements does not count),
  and its count is the number of lines.
- Two rows describe the library: (library, units) holds the library name
  and the user and database units; (library, cells) the sorted names of the
  structures, so an empty cell added or removed is seen.
- The table's own digest, printed by both commands, is the SHA-256 of its
  rows in the order of the file (rows sorted by cell and key).

What it leaves out: the time stamps of BGNLIB and BGNSTR, the reference
libraries and fonts (REFLIBS, FONTS), GENERATIONS and ATTRTABLE. It
compares the stream's elements, not the drawn geometry: the same geometry
written as two polygons instead of one, or as a path instead of the equal
polygon, counts as a change.

Exit status: 0 when the tables are equal (compare) or the table was
written (digest); 1 when the tables differ; 2 when a file cannot be read or
parsed (a record that runs past the end of the file, an unknown record
inside an element, no ENDLIB), which never counts as equal.
"""

import argparse
import hashlib
import os
import re
import struct
import sys
from collections import defaultdict

# Record types
HEADER, BGNLIB, LIBNAME, UNITS, ENDLIB = 0x00, 0x01, 0x02, 0x03, 0x04
BGNSTR, STRNAME, ENDSTR = 0x05, 0x06, 0x07
BOUNDARY, PATH, SREF, AREF, TEXT = 0x08, 0x09, 0x0A, 0x0B, 0x0C
LAYER, DATATYPE, WIDTH, XY, ENDEL = 0x0D, 0x0E, 0x0F, 0x10, 0x11
SNAME, COLROW, NODE, TEXTTYPE, PRESENTATION = 0x12, 0x13, 0x15, 0x16, 0x17
STRING, STRANS, MAG, ANGLE = 0x19, 0x1A, 0x1B, 0x1C
REFLIBS, FONTS, PATHTYPE, GENERATIONS, ATTRTABLE = 0x1F, 0x20, 0x21, 0x22, 0x23
ELFLAGS, NODETYPE, PROPATTR, PROPVALUE, BOX, BOXTYPE, PLEX = 0x26, 0x2A, 0x2B, 0x2C, 0x2D, 0x2E, 0x2F
BGNEXTN, ENDEXTN = 0x30, 0x31

ELEMENTS = {BOUNDARY: "boundary", PATH: "path", SREF: "sref", AREF: "aref",
            TEXT: "text", NODE: "node", BOX: "box"}
ELEMENT_RECORDS = {LAYER, DATATYPE, WIDTH, XY, SNAME, COLROW, TEXTTYPE, PRESENTATION,
                   STRING, STRANS, MAG, ANGLE, PATHTYPE, ELFLAGS, NODETYPE, PROPATTR,
                   PROPVALUE, BOXTYPE, PLEX, BGNEXTN, ENDEXTN}
LIBRARY_RECORDS_SKIPPED = {REFLIBS, FONTS, GENERATIONS, ATTRTABLE}

TABLE_TITLE = "# GDS layer digest table (scripts/gds_layer_digest.py)"


class GdsError(Exception):
    pass


def real8(data):
    """GDSII 8-byte real: sign, excess-64 base-16 exponent, 56-bit mantissa."""
    if not any(data):
        return 0.0
    sign = -1.0 if data[0] & 0x80 else 1.0
    exponent = (data[0] & 0x7F) - 64
    mantissa = int.from_bytes(data[1:8], "big")
    return sign * mantissa * 16.0 ** exponent / 2.0 ** 56


def number(value):
    return repr(float(value))


def int16s(data):
    return struct.unpack(">%dh" % (len(data) // 2), data)


def int32s(data):
    return struct.unpack(">%di" % (len(data) // 4), data)


def ascii_text(data):
    return data.rstrip(b"\0").decode("ascii", "backslashreplace")


def records(path):
    """Yield (record type, data, byte offset) up to and including ENDLIB."""
    with open(path, "rb") as handle:
        data = handle.read()
    view = memoryview(data)
    position = 0
    ended = False
    while position < len(data):
        if position + 4 > len(data):
            raise GdsError("record header past the end at byte %d" % position)
        length = (data[position] << 8) | data[position + 1]
        if length < 4:
            if length == 0 and ended:
                break
            raise GdsError("record of length %d at byte %d" % (length, position))
        if position + length > len(data):
            raise GdsError("record at byte %d runs past the end" % position)
        kind = data[position + 2]
        yield kind, bytes(view[position + 4:position + length]), position
        position += length
        if kind == ENDLIB:
            ended = True
            # only zero padding may follow
            if any(data[position:]):
                raise GdsError("data after ENDLIB at byte %d" % position)
            break
    if not ended:
        raise GdsError("no ENDLIB record")


def polygon_points(values):
    """Closed point list of a BOUNDARY or BOX, normalized."""
    points = list(zip(values[0::2], values[1::2]))
    if len(points) > 1 and points[0] == points[-1]:
        points.pop()
    # repeated points
    unique = []
    for point in points:
        if not unique or unique[-1] != point:
            unique.append(point)
    while len(unique) > 1 and unique[0] == unique[-1]:
        unique.pop()
    # points on a straight edge
    changed = True
    while changed and len(unique) > 2:
        changed = False
        kept = []
        count = len(unique)
        for index in range(count):
            before, point, after = unique[index - 1], unique[index], unique[(index + 1) % count]
            cross = (point[0] - before[0]) * (after[1] - point[1]) - (point[1] - before[1]) * (after[0] - point[0])
            if cross == 0:
                changed = True
            else:
                kept.append(point)
        if changed:
            unique = kept
    # clockwise, from the lowest then leftmost point
    area = 0
    for index in range(len(unique)):
        x0, y0 = unique[index - 1]
        x1, y1 = unique[index]
        area += x0 * y1 - x1 * y0
    if area > 0:
        unique.reverse()
    if unique:
        start = min(range(len(unique)), key=lambda index: (unique[index][1], unique[index][0]))
        unique = unique[start:] + unique[:start]
    return " ".join("%d,%d" % point for point in unique)


def point_text(values):
    return " ".join("%d,%d" % point for point in zip(values[0::2], values[1::2]))


def element_line(kind, fields, properties):
    """One normalized line and the row key of an element."""
    def one(record, default=None):
        if record not in fields:
            if default is None:
                raise GdsError("%s without record 0x%02x" % (ELEMENTS[kind], record))
            return default
        return fields[record]

    def transformation():
        strans = int16s(fields[STRANS])[0] if STRANS in fields else 0
        reflection = 1 if strans & 0x8000 else 0
        absolute = "%d%d" % ((strans >> 2) & 1, (strans >> 1) & 1)
        magnification = number(real8(fields[MAG])) if MAG in fields else "1.0"
        angle = number(real8(fields[ANGLE])) if ANGLE in fields else "0.0"
        return "r%d a%s m%s a%s" % (reflection, absolute, magnification, angle)

    name = ELEMENTS[kind]
    if kind in (BOUNDARY, BOX):
        layer = int16s(one(LAYER))[0]
        datatype = int16s(one(DATATYPE if kind == BOUNDARY else BOXTYPE))[0]
        key = "%d/%d" % (layer, datatype)
        text = "%s %s" % (name, polygon_points(int32s(one(XY))))
    elif kind == PATH:
        layer = int16s(one(LAYER))[0]
        datatype = int16s(one(DATATYPE))[0]
        key = "%d/%d" % (layer, datatype)
        pathtype = int16s(fields[PATHTYPE])[0] if PATHTYPE in fields else 0
        width = int32s(fields[WIDTH])[0] if WIDTH in fields else 0
        begin = int32s(fields[BGNEXTN])[0] if BGNEXTN in fields else 0
        end = int32s(fields[ENDEXTN])[0] if ENDEXTN in fields else 0
        values = int32s(one(XY))
        points = list(zip(values[0::2], values[1::2]))
        reverse = points[::-1]
        if reverse < points:
            points, begin, end = reverse, end, begin
        text = "path t%d w%d e%d,%d %s" % (pathtype, width, begin, end,
                                            " ".join("%d,%d" % point for point in points))
    elif kind == TEXT:
        layer = int16s(one(LAYER))[0]
        texttype = int16s(one(TEXTTYPE))[0]
        key = "%d/%d" % (layer, texttype)
        presentation = int16s(fields[PRESENTATION])[0] if PRESENTATION in fields else 0
        pathtype = int16s(fields[PATHTYPE])[0] if PATHTYPE in fields else 0
        width = int32s(fields[WIDTH])[0] if WIDTH in fields else 0
        text = "text p%d t%d w%d %s %s %r" % (presentation, pathtype, width, transformation(),
                                              point_text(int32s(one(XY))), ascii_text(one(STRING)))
    elif kind == NODE:
        layer = int16s(one(LAYER))[0]
        nodetype = int16s(one(NODETYPE))[0]
        key = "%d/%d" % (layer, nodetype)
        text = "node %s" % point_text(int32s(one(XY)))
    elif kind == SREF:
        key = "instances"
        text = "sref %s %s %s" % (ascii_text(one(SNAME)), transformation(), point_text(int32s(one(XY))))
    else:
        key = "instances"
        columns, rows = int16s(one(COLROW))
        text = "aref %s %s c%d r%d %s" % (ascii_text(one(SNAME)), transformation(), columns, rows,
                                           point_text(int32s(one(XY))))
    if ELFLAGS in fields:
        text += " f%d" % int16s(fields[ELFLAGS])[0]
    if PLEX in fields:
        text += " x%d" % int32s(fields[PLEX])[0]
    for attribute, value in sorted(properties):
        text += " p%d=%r" % (attribute, value)
    return key, text


def layer_table(path):
    """Rows {(cell, key): (count, sha256)} of a GDS file."""
    lines = defaultdict(list)
    cells = []
    library = {}
    cell = None
    kind = None
    fields = {}
    properties = []
    attribute = None
    for record, data, offset in records(path):
        if kind is not None:
            if record == ENDEL:
                if attribute is not None:
                    raise GdsError("PROPATTR without PROPVALUE at byte %d" % offset)
                key, text = element_line(kind, fields, properties)
                lines[(cell, key)].append(text)
                kind = None
            elif record == PROPATTR:
                attribute = int16s(data)[0]
            elif record == PROPVALUE:
                if attribute is None:
                    raise GdsError("PROPVALUE without PROPATTR at byte %d" % offset)
                properties.append((attribute, ascii_text(data)))
                attribute = None
            elif record in ELEMENT_RECORDS:
                if record in fields:
                    raise GdsError("record 0x%02x twice in one element at byte %d" % (record, offset))
                fields[record] = data
            else:
                raise GdsError("record 0x%02x inside an element at byte %d" % (record, offset))
        elif record in ELEMENTS:
            if cell is None:
                raise GdsError("element outside a structure at byte %d" % offset)
            kind = record
            fields = {}
            properties = []
            attribute = None
        elif record == BGNSTR:
            if cell is not None:
                raise GdsError("BGNSTR inside a structure at byte %d" % offset)
            cell = ""
        elif record == STRNAME:
            if cell != "":
                raise GdsError("STRNAME outside BGNSTR at byte %d" % offset)
            cell = ascii_text(data)
            if not cell or any(character.isspace() for character in cell):
                raise GdsError("structure name %r at byte %d is empty or holds white space" % (cell, offset))
            if cell in cells:
                raise GdsError("structure %s defined twice" % cell)
            cells.append(cell)
        elif record == ENDSTR:
            if not cell:
                raise GdsError("ENDSTR outside a structure at byte %d" % offset)
            cell = None
        elif record == LIBNAME:
            library["name"] = ascii_text(data)
        elif record == UNITS:
            library["units"] = "%s %s" % (number(real8(data[0:8])), number(real8(data[8:16])))
        elif record in (HEADER, BGNLIB, ENDLIB) or record in LIBRARY_RECORDS_SKIPPED:
            pass
        else:
            raise GdsError("record 0x%02x outside an element at byte %d" % (record, offset))
    if kind is not None or cell is not None:
        raise GdsError("stream ends inside a structure or element")
    if "units" not in library or not cells:
        raise GdsError("no UNITS record or no structure")

    rows = {}
    for key, texts in lines.items():
        texts.sort()
        digest = hashlib.sha256()
        for text in texts:
            digest.update(text.encode("utf-8", "backslashreplace") + b"\n")
        rows[key] = (len(texts), digest.hexdigest())
    units = "%s %s" % (library.get("name", ""), library["units"])
    rows[("<library>", "units")] = (1, hashlib.sha256(units.encode() + b"\n").hexdigest())
    rows[("<library>", "cells")] = (len(cells), hashlib.sha256(
        "".join(name + "\n" for name in sorted(cells)).encode()).hexdigest())
    return rows


def row_text(cell, key, count, digest):
    return "%s %s %d %s" % (cell, key, count, digest)


def table_digest(rows):
    text = "".join(row_text(cell, key, *rows[(cell, key)]) + "\n" for cell, key in sorted(rows))
    return hashlib.sha256(text.encode()).hexdigest()


def write_table(rows, handle, source):
    handle.write(TABLE_TITLE + "\n")
    handle.write("# source: %s\n" % source)
    handle.write("# rows: cell, layer/datatype or 'instances' or library key, count, SHA-256\n")
    for cell, key in sorted(rows):
        handle.write(row_text(cell, key, *rows[(cell, key)]) + "\n")
    handle.write("# table digest: %s\n" % table_digest(rows))


def parse_rows(lines, where):
    """Rows of a table, from lines without comments."""
    rows = {}
    for number_, line in lines:
        fields = line.split()
        if len(fields) != 4 or not fields[2].isdigit() or not re.fullmatch(r"[0-9a-f]{64}", fields[3]):
            raise GdsError("%s line %d: not a table row: %r" % (where, number_, line))
        key = (fields[0], fields[1])
        if key in rows:
            raise GdsError("%s line %d: row %s %s twice" % (where, number_, *key))
        rows[key] = (int(fields[2]), fields[3])
    if not rows:
        raise GdsError("%s: no rows" % where)
    return rows


def read_table(path):
    with open(path) as handle:
        text = handle.read().splitlines()
    if not text or text[0] != TABLE_TITLE:
        raise GdsError("%s: not a digest table (first line %r)" % (path, text[0] if text else ""))
    rows = parse_rows([(index + 1, line) for index, line in enumerate(text)
                       if line.strip() and not line.startswith("#")], path)
    stated = [line.split(":", 1)[1].strip() for line in text if line.startswith("# table digest:")]
    if len(stated) != 1 or stated[0] != table_digest(rows):
        raise GdsError("%s: its table digest line is missing or does not match its rows" % path)
    return rows


def kit_layer_names():
    """Layer number to name from the kit's layer properties, for the report only."""
    path = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    try:
        text = open(path).read()
    except OSError:
        return {}
    names = {}
    for entry in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>([^<.]*)", entry)
        source = re.search(r"<source>\s*(\d+)/(\d+)", entry)
        if name and source:
            names.setdefault((int(source.group(1)), int(source.group(2))), name.group(1).strip())
    return names


def compare_rows(reference, rows, label="compare"):
    """Print the differences; return the list of differing keys."""
    names = kit_layer_names()
    differing = sorted(key for key in set(reference) | set(rows) if reference.get(key) != rows.get(key))
    by_layer = defaultdict(list)
    for cell, key in differing:
        by_layer[key].append(cell)
    for key in sorted(by_layer, key=lambda item: (item == "instances", item)):
        cells = by_layer[key]
        name = ""
        if "/" in key:
            layer, datatype = (int(part) for part in key.split("/"))
            name = " (%s)" % names[(layer, datatype)] if (layer, datatype) in names else ""
        shown = []
        for cell in cells[:3]:
            before = reference.get((cell, key))
            after = rows.get((cell, key))
            shown.append("%s: %s against %s" % (
                cell,
                "%d, %s" % (before[0], before[1][:16]) if before else "no row",
                "%d, %s" % (after[0], after[1][:16]) if after else "no row"))
        more = "" if len(cells) <= 3 else "; %d cells more" % (len(cells) - 3)
        print("%s:   %s%s differs in %d cells (%s%s)" % (label, key, name, len(cells), "; ".join(shown), more))
    return differing


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    commands = parser.add_subparsers(dest="command", required=True)
    digest = commands.add_parser("digest", help="write the layer digest table of a GDS file")
    digest.add_argument("gds")
    digest.add_argument("-o", "--output", help="table file (default: standard output)")
    compare = commands.add_parser("compare", help="compare two digest tables")
    compare.add_argument("reference")
    compare.add_argument("table")
    arguments = parser.parse_args()

    try:
        if arguments.command == "digest":
            rows = layer_table(arguments.gds)
            if arguments.output:
                with open(arguments.output + ".new", "w") as handle:
                    write_table(rows, handle, arguments.gds)
                os.replace(arguments.output + ".new", arguments.output)
            else:
                write_table(rows, sys.stdout, arguments.gds)
            print("gds_layer_digest: %s: %d rows, table digest %s"
                  % (arguments.gds, len(rows), table_digest(rows)), file=sys.stderr)
            return 0
        reference = read_table(arguments.reference)
        rows = read_table(arguments.table)
    except (OSError, UnicodeDecodeError, GdsError) as error:
        print("gds_layer_digest: FAIL: %s" % error)
        return 2
    differing = compare_rows(reference, rows)
    status = "PASS" if not differing else "FAIL"
    print("compare: %s, %d of %d rows differ, table digests %s and %s"
          % (status, len(differing), len(set(reference) | set(rows)),
             table_digest(reference), table_digest(rows)))
    return 0 if not differing else 1


if __name__ == "__main__":
    sys.exit(main())
