#!/bin/bash
# Presence of the team's tools
status=0
for tool in gatesyn laypnr eqcheck poppy; do
  if command -v "$tool" >/dev/null; then
    echo "tools: $tool $("$tool" --version 2>&1 | head -1)"
  else
    echo "tools: $tool is missing"
    status=1
  fi
done
exit $status
