2d093c0ccd9f4f6bcf8bc89f18616e9d7f7d9b80d726c71a84c8656db88268ec  tklink.def
