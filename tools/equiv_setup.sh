# equiv_folder FOLDER: a fresh working folder, entered, with the libraries one folder below it
equiv_folder() {
  # eqcheck refuses links in its path and inputs in its working folder
  rm -rf "$1"
  mkdir -p "$1/in/lib"
  cd "$(realpath "$1")"

  for library in $EQUIV_LIBS; do
    case $library in
      *.gz) gunzip -c "$library" > "in/lib/$(basename "$library" .gz)" ;;
      *) cp "$library" in/lib/ ;;
    esac
  done

  liberty=$(ls in/lib | sed "s|.*|'in/lib/&'|" | paste -sd, -)
  clocks=$(printf '%s\n' $EQUIV_CLOCKS | paste -sd, -)
  resets=$(printf '%s\n' $EQUIV_RESETS | sed 's/=/: /' | paste -sd, -)
  constants=$(printf '%s\n' $EQUIV_CONSTANTS | sed 's/=/: /' | paste -sd, -)
}
