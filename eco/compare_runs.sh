# Compares two runs' stage databases by md5; fails on any difference or missing file
first=$1
second=$2
stages=$3
status=0
for stage in $stages; do
  for run in "$first" "$second"; do
    if [ ! -s "$run/$stage.odb" ]; then
      echo "$stage: missing $run/$stage.odb"
      status=1
    fi
  done
  [ -s "$first/$stage.odb" ] && [ -s "$second/$stage.odb" ] || continue
  sum_first=$(md5sum < "$first/$stage.odb" | cut -c1-32)
  sum_second=$(md5sum < "$second/$stage.odb" | cut -c1-32)
  size=$(stat -c %s "$first/$stage.odb")
  if [ "$sum_first" = "$sum_second" ]; then
    echo "$stage: same md5 $sum_first ($size bytes)"
  else
    echo "$stage: differs, $sum_first and $sum_second"
    status=1
  fi
done
exit $status
