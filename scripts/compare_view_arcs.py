#!/usr/bin/env python3
"""Compare two timing views arc by arc"""
import argparse
import re
import sys

CHECK_TYPES = re.compile(r"^(setup|hold|recovery|removal|skew|non_seq_setup|non_seq_hold|nochange)_"
                         r"|^(min_pulse_width|minimum_period)$")
LABELS = {"comment", "date", "revision"}
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = []
        self.groups = []

    def simple(self, name):
        for key, value in self.attributes:
            if key == name:
                return value
        return None


def fail(message):
    print(f"view-arcs: FAIL, {message}")
    sys.exit(1)


def tokens(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"can't read {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def arguments(stream, position):
    values = []
    while stream[position] != ")":
        if stream[position] != ",":
            values.append(stream[position].strip('"'))
        position += 1
    return tuple(values), position + 1


def parse_group(stream, position, group):
    while True:
        if position >= len(stream):
            raise ValueError(f"group {group.kind} is not closed")
        word = stream[position]
        if word == "}":
            return position + 1
        following = stream[position + 1]
        if following == ":":
            end = stream.index(";", position + 2)
            group.attributes.append((word, " ".join(stream[position + 2:end]).strip('"')))
            position = end + 1
        elif following == "(":
            args, position = arguments(stream, position + 2)
            if stream[position] == "{":
                child = Group(word, args)
                position = parse_group(stream, position + 1, child)
                group.groups.append(child)
            elif stream[position] == ";":
                group.attributes.append((word, args))
                position += 1
            else:
                group.attributes.append((word, args))
        else:
            raise ValueError(f"unexpected '{word} {following}' in group {group.kind}")


def parse(path):
    stream = tokens(path)
    if len(stream) < 4 or stream[0] != "library" or stream[1] != "(":
        fail(f"{path} does not open with a library group")
    args, position = arguments(stream, 2)
    library = Group("library", args)
    try:
        position = parse_group(stream, position + 1, library)
    except IndexError:
        fail(f"{path} ends inside a group")
    except ValueError as error:
        fail(f"can't parse {path}: {error}")
    if position != len(stream):
        fail(f"{path} has text after its library group")
    return library


def group_key(group):
    if group.kind != "timing":
        return (group.kind,) + group.args
    fields = tuple((key, value) for key, value in group.attributes if isinstance(value, str))
    return ("timing",) + fields


def numbers(value):
    try:
        return [float(item) for item in ",".join(value).split(",") if item.strip()]
    except ValueError:
        fail(f"a table holds a value that is not a number: {value}")


class Comparison:
    def __init__(self):
        self.delay_arcs = 0
        self.check_arcs = 0
        self.changed_checks = 0
        self.rises = {}
        self.faults = []

    def fault(self, where, text):
        self.faults.append(f"{where}: {text}")

    def tables(self, where, old, new, check):
        old_values = numbers(old.simple("values") or ())
        new_values = numbers(new.simple("values") or ())
        if len(old_values) != len(new_values):
            self.fault(where, f"{len(old_values)} values against {len(new_values)}")
            return False
        steps = [after - before for before, after in zip(old_values, new_values)]
        moved = any(abs(step) > 1e-6 for step in steps)
        if moved and not check:
            self.fault(where, f"delay table moved by up to {max(steps, key=abs):+.3f}")
        if moved and check:
            low, high = self.rises.get(check, (min(steps), max(steps)))
            self.rises[check] = (min(low, *steps), max(high, *steps))
        return moved

    # check is the kind of the timing check that holds the group, else None
    def groups(self, where, old, new, check=None):
        for name in ("kind", "args"):
            if getattr(old, name) != getattr(new, name) and not (old.kind == "library" and name == "args"):
                self.fault(where, f"{name} {getattr(old, name)} against {getattr(new, name)}")
        old_attributes = [item for item in old.attributes if not (old.kind == "library" and item[0] in LABELS)]
        new_attributes = [item for item in new.attributes if not (new.kind == "library" and item[0] in LABELS)]
        table = old.kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition",
                             "rise_constraint", "fall_constraint")
        if table:
            old_attributes = [item for item in old_attributes if item[0] != "values"]
            new_attributes = [item for item in new_attributes if item[0] != "values"]
        if old_attributes != new_attributes:
            self.fault(where, "attributes differ")
        moved = self.tables(where, old, new, check) if table else False
        old_children = self.keyed(old)
        new_children = self.keyed(new)
        for key in old_children.keys() - new_children.keys():
            self.fault(where, f"{' '.join(map(str, key))} is missing from the new view")
        for key in new_children.keys() - old_children.keys():
            self.fault(where, f"{' '.join(map(str, key))} is new in the new view")
        for key in old_children.keys() & new_children.keys():
            child_old = old_children[key]
            child_new = new_children[key]
            label = f"{where}/{child_old.kind}({','.join(child_old.args)})"
            if child_old.kind == "timing":
                kind = child_old.simple("timing_type") or "combinational"
                label = f"{where}/timing({child_old.simple('related_pin')},{kind})"
                check_kind = re.sub(r"_(rising|falling)$", "", kind) if CHECK_TYPES.search(kind) else None
                if check_kind:
                    self.check_arcs += 1
                else:
                    self.delay_arcs += 1
                if self.groups(label, child_old, child_new, check_kind) and check_kind:
                    self.changed_checks += 1
            elif self.groups(label, child_old, child_new, check):
                moved = True
        return moved

    def keyed(self, group):
        children = {}
        for child in group.groups:
            key = group_key(child)
            count = 1
            while key + (count,) in children:
                count += 1
            children[key + (count,)] = child
        return children


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="view without derates in its checks")
    parser.add_argument("new", help="view whose checks hold the block's derates")
    args = parser.parse_args()

    print(f"view-arcs: {args.old} against {args.new}")
    comparison = Comparison()
    comparison.groups("library", parse(args.old), parse(args.new))
    print(f"view-arcs: {comparison.delay_arcs} delay arcs, {comparison.check_arcs} check arcs, "
          f"{comparison.changed_checks} check arcs changed")

    # Report the first differences, then judge
    for text in comparison.faults[:20]:
        print(f"view-arcs: {text}")
    if comparison.faults:
        fail(f"{len(comparison.faults)} differences outside the check arcs")
    if not comparison.delay_arcs or not comparison.check_arcs:
        fail("no delay or no check arc found")
    if not comparison.changed_checks:
        fail("no check arc changed, so the new view holds no derate")
    for kind, (low, high) in sorted(comparison.rises.items()):
        print(f"view-arcs: {kind} checks rose by {low:.2f} to {high:.2f}")
    if min(low for low, high in comparison.rises.values()) < -0.01:
        fail("a check value fell, where a derate can only raise it")
    print("view-arcs: PASS")


if __name__ == "__main__":
    main()
