sha256 487f4227b15ff55d6e9fb2eb92f94e0fbaf2431d17255bbd2264bbb88bf73c71
sha256_dateless 487f4227b15ff55d6e9fb2eb92f94e0fbaf2431d17255bbd2264bbb88bf73c71
