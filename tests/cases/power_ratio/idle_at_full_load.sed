/^FIGURE idle_/d
/^FIGURE full_start_ns /{p;s/full_start_ns/idle_start_ns/}
/^FIGURE full_end_ns /{p;s/full_end_ns/idle_end_ns/}
