#!/usr/bin/env python3
import io
import sys
from pathlib import Path

import docutils.core

# every document must parse without a warning
failed = False
for path in sorted(Path(__file__).resolve().parent.parent.glob("doc/*.rst")):
    messages = io.StringIO()
    docutils.core.publish_doctree(path.read_text(), source_path=str(path),
                                  settings_overrides={"report_level": 2, "halt_level": 5,
                                                      "warning_stream": messages})
    if messages.getvalue():
        print(messages.getvalue(), end="")
        failed = True
    else:
        print(f"{path.name}: parsed")
sys.exit(1 if failed else 0)
