# Antenna report reader
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

PREFIX = "antenna_strict:"
COORDINATE = re.compile(r"(-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?),(-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)")
GEOMETRY = re.compile(r"^(polygon|box|edge|edge-pair|path): \((.*)\)")
TAGGED_FLOAT = re.compile(r"^\[#([^\]]+)\] float: (\S+)$")
SEGMENT = re.compile(r"'((?:[^'\\]|\\.)*)'|([^.']+)")
METAL_RULE = re.compile(r"^Ant\.[be]_(Top)?Metal(\d)$")
VIA_RULE = re.compile(r"^Ant\.[df]_(Top)?Via(\d)$")


class ReportError(Exception):
    pass


# Name the property that holds the cumulative ratio of a rule
def ratio_tag(category):
    metal = METAL_RULE.match(category)
    if metal:
        top, level = metal.groups()
        if not top and level == "1":
            return "m1_ratio"
        return f"sum_m1_{'tm' if top else 'm'}{level}"
    via = VIA_RULE.match(category)
    if via:
        top, level = via.groups()
        if not top and level == "1":
            return "sum_v1"
        return f"sum_v1_{'tv' if top else 'v'}{level}"
    return None


def category_names(element, parent=""):
    names = []
    for category in element.findall("category"):
        name = category.findtext("name")
        if not name:
            raise ReportError("category without a name")
        full = f"{parent}.{name}" if parent else name
        names.append(full)
        children = category.find("categories")
        if children is not None:
            names += category_names(children, full)
    return names


def category_path(text):
    position = 0
    segments = []
    while position < len(text):
        match = SEGMENT.match(text, position)
        if not match:
            raise ReportError(f"category reference {text!r} not understood")
        segments.append(match.group(1) if match.group(1) is not None else match.group(2))
        position = match.end()
        if position < len(text):
            if text[position] != ".":
                raise ReportError(f"category reference {text!r} not understood")
            position += 1
    return ".".join(segments)


def read_item(item, index, known_categories, known_cells):
    where = f"item {index}"
    reference = item.findtext("category")
    if not reference:
        raise ReportError(f"{where} has no category")
    category = category_path(reference.strip())
    if category not in known_categories:
        raise ReportError(f"{where} names unknown category {category!r}")

    cell = (item.findtext("cell") or "").strip()
    if cell not in known_cells:
        raise ReportError(f"{where} names unknown cell {cell!r}")

    multiplicity_text = (item.findtext("multiplicity") or "1").strip()
    if not multiplicity_text.isdigit():
        raise ReportError(f"{where} has multiplicity {multiplicity_text!r}")

    # Collect the marker outline and the net properties
    points = []
    properties = {}
    values = item.find("values")
    for value in [] if values is None else values.findall("value"):
        text = (value.text or "").strip()
        geometry = GEOMETRY.match(text)
        tagged = TAGGED_FLOAT.match(text)
        if geometry:
            found = COORDINATE.findall(geometry.group(2))
            if not found:
                raise ReportError(f"{where} has geometry without points: {text!r}")
            points += [(float(x), float(y)) for x, y in found]
        elif tagged:
            try:
                properties[tagged.group(1)] = float(tagged.group(2))
            except ValueError:
                raise ReportError(f"{where} has a bad number: {text!r}") from None
        else:
            raise ReportError(f"{where} has an unknown value: {text!r}")
    if not points:
        raise ReportError(f"{where} ({category}) has no marker geometry")

    # Pick the ratio that the rule compares with its limit
    tag = ratio_tag(category)
    if tag is not None and tag not in properties:
        raise ReportError(f"{where} ({category}) lacks its ratio property {tag}")

    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return {
        "category": category,
        "cell": cell,
        "multiplicity": int(multiplicity_text),
        "bbox": (min(xs), min(ys), max(xs), max(ys)),
        "ratio": None if tag is None else (tag, properties[tag]),
    }


def read_report(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise ReportError(f"cannot read {path}: {error}") from None
    if root.tag != "report-database":
        raise ReportError(f"{path} is not a report database (root <{root.tag}>)")

    categories_element = root.find("categories")
    if categories_element is None:
        raise ReportError(f"{path} has no categories section")
    categories = category_names(categories_element)
    if not categories:
        raise ReportError(f"{path} lists no categories")

    top_cell = (root.findtext("top-cell") or "").strip()
    cells_element = root.find("cells")
    if cells_element is None:
        raise ReportError(f"{path} has no cells section")
    cells = {(cell.findtext("name") or "").strip() for cell in cells_element.findall("cell")}
    items_element = root.find("items")
    if items_element is None:
        raise ReportError(f"{path} has no items section")

    markers = [
        read_item(item, index, set(categories), cells)
        for index, item in enumerate(items_element.findall("item"), 1)
    ]
    return top_cell, categories, markers


def describe(marker, top_cell):
    left, bottom, right, top = marker["bbox"]
    text = f"{marker['category']} at ({left:.3f},{bottom:.3f})-({right:.3f},{top:.3f}) um"
    if marker["cell"] != top_cell:
        text += f" in cell {marker['cell']} coordinates"
    if marker["multiplicity"] > 1:
        text += f" x{marker['multiplicity']}"
    if marker["ratio"] is not None:
        name, value = marker["ratio"]
        text += f" ratio {value:g} ({name})"
    return text


def main():
    parser = argparse.ArgumentParser(description="Read a KLayout antenna report")
    parser.add_argument("report")
    parser.add_argument("summary")
    parser.add_argument("--seconds", help="run time to note in the summary")
    arguments = parser.parse_args()

    try:
        top_cell, categories, markers = read_report(arguments.report)
    except ReportError as error:
        print(f"{PREFIX} FAIL: {error}")
        return 2

    counts = {name: 0 for name in categories}
    for marker in markers:
        counts[marker["category"]] += 1
        print(f"{PREFIX} marker {describe(marker, top_cell)}")

    # Write the summary
    lines = [f"report {arguments.report}", f"top cell {top_cell}"]
    if arguments.seconds:
        lines.append(f"run time {arguments.seconds} s")
    lines += [f"{name} {count}" for name, count in counts.items()]
    lines.append(f"total {len(markers)}")
    with open(arguments.summary, "w") as summary:
        summary.write("\n".join(lines) + "\n")

    flagged = ", ".join(f"{name} {count}" for name, count in counts.items() if count)
    print(f"{PREFIX} {len(categories)} categories, {len(markers)} markers" + (f" ({flagged})" if flagged else ""))
    return 1 if markers else 0


if __name__ == "__main__":
    sys.exit(main())
