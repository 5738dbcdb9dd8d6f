"""Count the markers of a KLayout DRC report (.lyrdb) by rule and fail on any.

Usage: python3 antenna_markers.py REPORT.lyrdb

Prints one line per rule that has markers and a last line with the total.
Exits 1 when any rule has a marker, 2 when the report can't be read or has
no rule at all (a run that stopped early).
"""
import sys
import xml.etree.ElementTree as ElementTree


def main(argv):
    if len(argv) != 2:
        print(__doc__.strip())
        return 2
    try:
        root = ElementTree.parse(argv[1]).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"FAIL  cannot read {argv[1]}: {error}")
        return 2
    rules = [name.text for name in root.findall("./categories/category/name")]
    if not rules:
        print(f"FAIL  {argv[1]} has no rule: the run did not finish")
        return 2
    counts = {rule: 0 for rule in rules}
    for item in root.findall("./items/item"):
        category = item.findtext("category", "").strip("'")
        counts[category] = counts.get(category, 0) + 1
    total = 0
    for rule, count in counts.items():
        if count:
            print(f"FAIL  {rule}: {count} markers")
            total += count
    if total:
        print(f"antenna FAIL: {total} markers in {len(rules)} rules")
        return 1
    print(f"antenna pass: 0 markers in {len(rules)} rules")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
