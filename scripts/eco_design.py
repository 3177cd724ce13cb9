#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_design.py  Design description of a patched copy, from the root
# ----------------------------------------------------------------------------

import json
import sys

if len(sys.argv) != 4:
    print('usage: eco_design.py COPY_DESIGN_JSON COPY_DIR OUT_JSON')
    sys.exit(1)

source, copy_dir, out_path = sys.argv[1:]
design = json.load(open(source))
prefix = copy_dir.rstrip('/') + '/'


def rooted(paths):
    return [prefix + path for path in paths]


design['files'] = rooted(design['files'])
design['inc'] = rooted(design['inc'])
design['spec'] = prefix + design['spec']
design['model'] = prefix + design['model']
design['flow']['config'] = prefix + design['flow']['config']
design['flow']['sdc'] = rooted(design['flow']['sdc'])

# The testbench runs from the root, so it reads its cases from the copy.
bench = design['bench']
bench['files'] = rooted(bench['files'])
bench['inc'] = rooted(bench['inc'])
bench['data'] = rooted(bench['data'])
bench['defines'] = {'CASE_DIR': '"%stests/cases/"' % prefix}

json.dump(design, open(out_path, 'w'), indent=2)
print('eco_design: %s for %s' % (out_path, copy_dir))
