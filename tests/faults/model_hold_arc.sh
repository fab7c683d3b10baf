#!/bin/sh
# deliberate test fault: the hold arc of par_level[0] in the FF model raised by 20 ps
# usage: sh tests/faults/model_hold_arc.sh [MODEL [OUTPUT]], by default the package's own FF model in place
set -e
model=${1:-build/wme/handoff/wme_ff.lib}
output=${2:-$model}
perl -e '
  local $/; my $text = <STDIN>;
  $text =~ s{(pin\("par_level\[0\]"\) \{.*?timing_type : hold_rising;)(.*?)(timing_type : setup_rising;)}{
    my ($head, $arc, $tail) = ($1, $2, $3);
    $arc =~ s{(values\(.*?\);)}{ my $table = $1; $table =~ s/(-?\d+(?:\.\d+)?)(?=[,"])/sprintf("%.2f", $1 + 20)/ge; $table }gse;
    $head . $arc . $tail }se
    or die "no hold arc of par_level[0]\n";
  print $text;
' < "$model" > "$output.new"
mv "$output.new" "$output"
