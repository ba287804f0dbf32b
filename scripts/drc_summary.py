#!/usr/bin/env python3
import argparse
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="report databases written by the deck")
    parser.add_argument("--name", default="layout")
    parser.add_argument("--stock", nargs="*", default=[], help="rules that stock blocks break, counted apart")
    args = parser.parse_args()

    counts = Counter()
    places = {}
    rules = 0
    for report in args.reports:
        try:
            root = ElementTree.parse(report).getroot()
        except (OSError, ElementTree.ParseError) as error:
            print(f"{args.name}: no readable DRC report: {error}")
            return 2
        items = root.find("items")
        categories = root.find("categories")
        if items is None or categories is None:
            print(f"{args.name}: {report} has no categories or items section")
            return 2
        # The deck writes one rule (M1.S.2) under a blank name, so a blank name is taken
        # from the first word of the rule's description.
        names = {}
        for category in categories.findall("category"):
            name = (category.findtext("name") or "").strip("' ")
            names[category.findtext("name") or ""] = name or (category.findtext("description") or "").split(" ")[0]
        rules += len(names)
        for item in items.findall("item"):
            text = (item.findtext("category") or "").strip("'")
            rule = names.get(text, text.strip())
            if not rule:
                print(f"{args.name}: DRC item without a rule in {report}")
                return 2
            counts[rule] += 1
            value = item.find("values/value")
            places.setdefault(rule, (value.text or "").strip() if value is not None else "")

    stock = set(args.stock)
    failing = {rule: count for rule, count in counts.items() if rule not in stock}
    print(f"{args.name}: {sum(failing.values())} markers, and {sum(counts.values()) - sum(failing.values())} "
          f"in rules that stock blocks break, {rules} rules run")
    for rule, count in sorted(counts.items()):
        label = "stock" if rule in stock else ""
        print(f"  {rule:12s} {count:6d} {label:5s}  first at {places[rule][:90]}")
    return 1 if failing else 0


if __name__ == "__main__":
    sys.exit(main())
