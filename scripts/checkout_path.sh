# Path of a file as the checkout sees it

# Print a path inside the checkout, directly or through the build link, relative to the checkout's root, and any
# other file by its name alone, so that a report never names the folders of one machine. Run from the root.
checkout_path() {
  local full root build
  full=$(readlink -f "$1") || { echo "$(basename "$1") (outside the checkout)"; return; }
  root=$(pwd -P)
  build=$(readlink -f build)
  case $full in
    "$root"/*) echo "${full#"$root"/}" ;;
    "$build"/*) echo "build/${full#"$build"/}" ;;
    *) echo "$(basename "$1") (outside the checkout)" ;;
  esac
}
