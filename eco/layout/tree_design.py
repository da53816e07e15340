#!/usr/bin/env python3
import json
import os
import sys

# The ECO's design description: the patched tree's own, with every path
# taken from the tree, because sign-off reads paths from the project's
# root. The tree has no documents, so the specification stays the root's.
if len(sys.argv) != 3:
    sys.exit('usage: tree_design.py TREE OUTPUT_JSON')
tree, output_path = sys.argv[1:3]
design = json.load(open(os.path.join(tree, 'design.json')))


def in_tree(path):
    patched = os.path.join(tree, path)
    return patched if os.path.exists(patched) or '*' in path else path


design['files'] = [in_tree(path) for path in design['files']]
design['inc'] = [in_tree(path) for path in design['inc']]
for key in ('files', 'inc', 'data'):
    design['bench'][key] = [in_tree(path) for path in design['bench'][key]]
for key in ('spec', 'model'):
    if design.get(key):
        design[key] = in_tree(design[key])
design['flow']['config'] = in_tree(design['flow']['config'])
design['flow']['sdc'] = [in_tree(path) for path in design['flow']['sdc']]
with open(output_path, 'w') as output:
    json.dump(design, output, indent=2)
    output.write('\n')
