#!/bin/sh
# listed.sh NAME COMMAND...
name=$1
shift

listed=no
if grep -q "^$name[[:space:]]" signoff/pending 2>/dev/null; then
  listed=yes
fi

if "$@"; then
  if [ $listed = yes ]; then
    echo "checks: $name passes, so its row in signoff/pending must go"
    exit 1
  fi
  exit 0
fi

if [ $listed = yes ]; then
  echo "checks: $name failed, as listed in signoff/pending"
  exit 0
fi
echo "checks: $name failed and signoff/pending does not list it"
exit 1
