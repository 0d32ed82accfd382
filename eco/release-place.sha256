c5f356693ae4cedfa8fe6070d28eeb77644ca5a0d10bb1490a701aa9a44aded6  3_place.def
