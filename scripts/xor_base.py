#!/usr/bin/env python3
# XOR of the base layers of two revisions

import argparse
import os
import re
import sys
import time

import klayout.db as kdb


# Read the base layers from the kit's layer properties
# The properties list the layers from the substrate up, so every layer named before Metal1 lies below it. A layer
# named there is taken with all its purposes, wherever the file lists them.
def base_layers(properties):
    try:
        text = open(properties).read()
    except OSError as error:
        sys.exit(f"xor_base: cannot read {properties}: {error}")
    entries = []
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>([^<.]+)\.([^<]*)</name>", block)
        source = re.search(r"<source>(\d+)/(\d+)", block)
        if name and source:
            entries.append((name.group(1), name.group(2), int(source.group(1)), int(source.group(2))))
    names = []
    for layer, purpose, number, datatype in entries:
        if layer == "Metal1":
            break
        if layer not in names:
            names.append(layer)
    if "Metal1" not in {entry[0] for entry in entries} or "Cont" not in names or "Activ" not in names:
        sys.exit(f"xor_base: {properties} does not list Activ and Cont below Metal1")
    return {(number, datatype): f"{layer}.{purpose}" for layer, purpose, number, datatype in entries
            if layer in names}


def read_layout(path):
    if not os.path.isfile(path):
        sys.exit(f"xor_base: no file {path}")
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f"xor_base: cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"xor_base: {path} has {len(tops)} top cells, expected one")
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not layout.top_cell().bbox_per_layer(index).empty():
            layers[(info.layer, info.datatype)] = index
    print(f"xor_base: read {path}, top cell {tops[0].name}, {len(layers)} layers with shapes")
    return layout, layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("revision")
    parser.add_argument("--properties",
                        default=os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    started = time.time()

    # Read the layer list and both layouts
    layers = base_layers(args.properties)
    print(f"xor_base: {len(layers)} layer purposes below Metal1 in {args.properties}")
    base, base_layers_found = read_layout(args.base)
    revision, revision_layers_found = read_layout(args.revision)

    # Check that both layouts carry the same base layers
    faults = []
    present = sorted(set(layers) & (set(base_layers_found) | set(revision_layers_found)))
    for key in present:
        for label, found in (("base", base_layers_found), ("revision", revision_layers_found)):
            if key not in found:
                faults.append(f"{layers[key]} ({key[0]}/{key[1]}) is missing from the {label} layout")
    if not present:
        faults.append("no base layer in either layout")

    # XOR each base layer over the whole hierarchy
    # Deep regions keep the cells' hierarchy, so each cell's shapes are compared once and the placement of every
    # instance is compared as well.
    store = kdb.DeepShapeStore()
    store.threads = args.threads
    differences = 0
    for key in present:
        if key not in base_layers_found or key not in revision_layers_found:
            continue
        first = kdb.Region(base.top_cell().begin_shapes_rec(base_layers_found[key]), store)
        second = kdb.Region(revision.top_cell().begin_shapes_rec(revision_layers_found[key]), store)
        xor = first ^ second
        count = xor.count()
        differences += count
        print(f"xor_base: {layers[key]:22s} {key[0]:3d}/{key[1]:<3d} {count} differences")
        if count:
            box = xor.bbox()
            faults.append(f"{layers[key]}: {count} differences within {box}")

    for fault in faults:
        print(f"xor_base: FAIL {fault}")
    print(f"xor_base: {len(present)} layers compared in {time.time() - started:.0f} s")
    if faults:
        sys.exit(1)
    print("xor_base: PASS every layer below Metal1 is identical")


if __name__ == "__main__":
    main()
