sha256 68f7b0870453b9c59de35a9d4fd3a85aaf84ffd846e1ec81868a085c5950dc30
sha256_dateless 487f4227b15ff55d6e9fb2eb92f94e0fbaf2431d17255bbd2264bbb88bf73c71
